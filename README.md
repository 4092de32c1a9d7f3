# Elblag-TRIG

Elblag-TRIG is the demodulated-symbol pattern trigger of one input channel of
a vector signal analyzer's acquisition ASIC. It filters decimated IQ with a
root-raised-cosine matched filter, recovers symbol timing (Gardner loop with a
Farrow interpolator) and carrier phase (decision-directed QPSK loop), and
correlates the last 32 symbols with a programmed sync word. When the squared
correlation magnitude crosses a threshold, it sends a trigger pulse and the
trigger sample's index to the chip's trigger router and drains a pre- and
post-trigger record of the raw samples from a 3,072-sample circular buffer of
twelve 256x32 two-port SRAMs on an AXI4-Stream output. It also carries the
neighbouring digitizer's 128-bit raw sample bus through two pipeline stages.
Configuration and status sit on a daisy-chained register ring.

The block is one flat level, `elblag_trig`, in IHP SG13G2 at 140 MHz, hardened
once and placed twice on the ASIC. Two ECOs follow in order, each on the
routed database before it. `elblag_trig_eco1` rounds the carrier loop
filter's terms to nearest, and `elblag_trig_eco2` adds the sticky
`STATUS.OVERRUN` flag on top. The base and `elblag_trig_eco2` are
delivered. The derivative `elblag_trig_b6` is a block of its own for the
next ASIC: the ECO revision's function with the buffer in six 512x32 SRAMs,
on a die 13% smaller. Release 1.2 mended the configuration and status
transfers after a reset of one domain in all four. Release 1.3 laid out the
base again with a clock buffer beside each SRAM. Release 1.4 lays it out
once more with antenna checks that count the metal inside the cells and
SRAMs, and both ECOs on the new base; the derivative is release 1.2's.

<img src="runs/img/routed_29.png" alt="Routed layout of the base, run 29" width="600">

## Targets and results

Every figure below is from run 29 (base and ECO revisions) or run 26
(derivative) unless the last column names another run. Run 29 built the
base and both ECO revisions with the new antenna checks and ran `make
signoff` on commit aca8751, which signed off all four configurations. Run
26, `make b6-signoff` on commit ed9ddba from an empty build folder, built
and signed off the derivative, which run 29 rebuilt with the same final
database.

| Target | Bar and its source | Base, `elblag_trig` | ECO revision, `elblag_trig_eco2` | Derivative, `elblag_trig_b6` | Run |
|---|---|---|---|---|---|
| Main clock setup, slow corner, OCV | 7.142 ns (140 MHz), WNS >= 0 (specification) | +0.362 ns | +0.362 ns | +0.585 ns | 29, 26 |
| Hold, every mode and corner | >= 0 (specification) | +0.086 ns (fast, shift) | +0.086 ns (fast, shift) | +0.090 ns (fast, shift) | 29, 26 |
| Port skew | 0.5 ns in func, 1.2 ns in shift (sign-off) | 0.190 ns | 0.190 ns | 0.237 ns | 29, 26 |
| Register clock pin slew, typical | 150 ps (sign-off) | 72 ps | 73 ps | 60 ps | 29, 26 |
| SRAM clock pin slew, typical | 150 ps, the register bound, which the plan applies to every clock pin (sign-off leaves SRAM pins out; the project's clock tree script holds them) | 24 ps | 24 ps | 24 ps | 29, 26 |
| `clk` skew and mean insertion delay, registers | a few hundred ps of skew as the aim (plan) | 0.693 ns, 2.260 ns at slow; 0.328 ns, 1.016 ns at fast | the base's tree | 0.476 ns, 1.992 ns at slow; 0.195 ns, 0.884 ns at fast | 29, 26 |
| `ring_clk` skew and mean insertion delay | none set | 0.267 ns, 2.410 ns at slow | the base's tree | 0.115 ns, 2.267 ns at slow | 29, 26 |
| Carrier loop stage slack for ECO 1, slow, OCV | >= 2.5 ns in the base (plan) | 4.231 ns on the nominal extraction | 1.139 ns after the rounding | built in | 29 |
| ECO cells added and moved | at most 150 for each ECO (specification) | -- | ECO 1: 97 added, 0 moved; ECO 2: 7 added, 0 moved | -- | 29 |
| Scan | 8 balanced chains (specification) | 7 chains of 559 and one of 558 | 8 chains of 559 | one chain of 529 and 7 of 528 | 29, 26 |
| Throughput | 1000 samples per kcycle (sign-off goal) | 1000 | 1000 | 1000 | 29, 26 (bench) |
| Carrier loop, new phase | within 9 cycles (specification) | 7 cycles | 7 cycles | 7 cycles | by design (trigger path specification, Advance and latency), matched by the trigger path unit test |
| Timing loop, new interval | within 12 cycles (specification) | 8 cycles | 8 cycles | 8 cycles | as above |
| Cells | about 32,000, an estimate (specification; locked limit 32000, sign-off's bar 1.5 times it) | 42,716 after synthesis | 42,789 after synthesis | 42,076 after synthesis, 1,846 ties against the base's 4,467 | 29, 26 |
| Utilization | 45% (specification) | 46.5% routed | 46.5% routed | 45.3% routed | 29, 26 |
| Outline | 2:1, long edges north and south (specification) | 2,952 x 1,476 um | the same | 2,746 x 1,373 um, pins at the base's places | 29, 26 |
| Static IR drop | at most 3% per rail (specification) | 0.15% at 63.5 mW | 0.15% at 63.5 mW | 0.09% at 60.6 mW | 29, 26 |
| DRC, LVS | clean (specification) | clean, extra rules too | clean, extra rules too | clean; extra rules not run | 29, 26 |
| Strict antenna deck | ratio 200 | clean, 361 diodes (release 1.3: 22 markers on two gates, at 226.44 and 200.39) | clean; ECO 1 clean too | clean | 29 |
| Coverage | 90% of lines and branches (sign-off) | 98.5% lines, 97.1% branches | 98.6%, 97.1% | 98.6%, 97.1% | 29, 26 |
| Mutants | 85% caught, 70% in control (sign-off) | 28 of 30, 20 of 20 in control | 28 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29, 26 |
| Load after a main reset | 6 `ring_clk` periods, 9 after a cut transfer, 12 from the fall after a short reset (specification) | 4.97, 8.40 and 11.09 periods at worst | the same | the same | 29 (reset transfer bench, 8 seeds) |

## Status

Release 1.4 is commit aca8751: its sources and flow are those of that
commit, and the commits after it change only records and documents. Run 29
built the base and both ECO revisions with that commit's flow, and `make
signoff` on aca8751, with those stages and the derivative rebuilt beside
them, ran no flow stage (only ECO 1's stage slack reports). The sign-off command gave SIGNOFF PASS on
`elblag_trig`, `elblag_trig_eco1`, `elblag_trig_eco2` and
`elblag_trig_b6`, and the project's checks, the strict antenna deck and
the reset transfer bench on every revision and the views checks passed on
each, with no item held open (the project has no `tb/pending` or
`signoff/pending`). The new base needs no ECO script or patch of its own:
ECO 1 and ECO 2 run unchanged on it, and ECO 1 removes no start cell.
Release 1.3's two gates over the strict deck's limit were mended in the
flow, not by an ECO or metal change, so no such script or patch exists.

The flow's antenna checks read copies of the cell and SRAM LEFs in which
each input pin's gate area is reduced to hold the metal inside the cell or
macro that the kit's deck counts, and the SRAM input stage puts a diode
beside each SRAM input whose own metal and routed ratio reach 196
(implementation plan, section Antennas). The derivative keeps the kit's
LEFs and has no such step: its layout is release 1.2's, rebuilt bit for
bit in run 29, and clean under the strict deck.

Release 1.3 is commit 6b238c9. Its base has 22 markers under the strict
antenna deck on two gates (226.44 at bank 1's SRAM input `B_ADDR[6]`,
under the `B_ADDR[2]` pin, and 200.39 at bank 6's `write_address_q[2]` D
input); its report is `tests/cases/strict_antenna_release_1_3.lyrdb`, on
which the check must fail.

Release 1.2 is commit ed9ddba, release 1.1 commit 9d18fdf and release 1.0
commit 50193db. `make signoff` at any of them rebuilds its databases with
that commit's flow, ECO scripts and patches. The base of release 1.2 clocks
its SRAMs from the register tree, and three of its SRAM clock pins are over
150 ps at the typical corner (bank 6's `A_CLK` and `B_CLK` at 354 ps, bank
8's `B_CLK` at 217 ps), which its `tb/pending` holds open. Releases 1.0 and
1.1 use an image taken before a reset as current in their configuration and
status transfers, which release 1.2 mends (interface specification,
sections Main reset and Resets during a transfer).

The derivative's outline, 2,746 x 1,373 um (3,770,258 um2), is fixed at its
RTL freeze, commit 1ed660e, from the measured cells (implementation plan,
section Derivative with six 512x32 SRAMs). Its locked limits do not hold
the outline yet.

Sign-off's `clocks` tree item counts 4,499 clock pins in the base and its
slew item 4,475 (4,241 and 4,229 in the derivative), so its clock pin slew
check leaves the 24 SRAM clock pins out. The project's clock tree script
holds every clock pin, SRAM pins included, to 150 ps at the typical corner
and stands in for it; it passes on all four configurations.

Open items:

- The antenna fold holds a standard cell's own Metal1 (a ratio of at most
  6.83) only while the cell's gate is alone on the partial net; where other
  gates join lower down, the checker can read up to that ratio less than
  the deck, against the fold's margin of 4. The ECO stages do not run the
  SRAM input step. The strict deck, which judges every revision in `make
  signoff`, is clean on all four in run 29.
- Sign-off's mutants leave a survivor in the mended transfers on every
  configuration: the reset of the output flop of `u_load_request_sync`, the
  ring side's synchronizer of the load request, removed. The released bench
  does not see it, and it was not run on the reset transfer bench. Reasoned
  out, it holds the ring side's copy of the load request for the length of a
  ring reset and one cycle after, which can delay the main side's new load
  request by a cycle and changes no image. The other survivor, a read bank
  bit stuck at 0, is release 1.1's.
- The reset transfer bench cannot see a load that is up to about half a
  `ring_clk` period past its bound, and its `main_reset_load` test, with no
  write during the reset, passes on release 1.1's transfers, because the
  image is then the same (tb/README.rst, section Reset transfer bench).
- Utilization is 46.5% routed in the base against 45%. The outline was fixed
  at RTL freeze at 45.8% by the plan's formula, and the locked die area
  keeps it.
- The kit's density rules were not run on release 1.4, nor its extra DRC
  rules on ECO 1. The GDS has no metal or Activ fill, and on release 1.1 the
  density rules failed on the block alone (run 18), so the chip's fill must
  cover it.
- The hand-off models time the standard cells with the kit's Liberty,
  revision 0.1.4, and sign-off with the flow platform's copy, revision
  0.1.3, whose cells are faster, so the models are the more pessimistic
  (run 23's record).
- `ring_clk` is matched to `clk` on placement estimates at the slow corner.
  Routed, its mean is 0.150 ns later than `clk`'s at slow in the base (run 29).
  Scan shift passes hold at sign-off.
- The first pass-through stage is gated on `pt_in_valid`, which puts an
  input pin on a clock gate's enable.
- The detail stage names the SRAM read data buffers and their nets from one
  base name, so they share their buffer's name until the finish stage
  renames them.
- The one-cycle wait at a record's start is a guard that never fires. The
  released bench cannot see several of the derivative's rules, such as a
  read twice from one bank or read data taken a cycle early, and the
  derivative's own checks and proofs cover them (design review, What the
  released bench cannot check on six banks). The overrun flag's proof runs
  on the ECO 2 copy, not on the derivative's.
- The views check compares the slow and fast models with the block. The
  typical model's earliest arcs are written but not compared.
- Every figure that times a path through an SRAM rests on the kit's SRAM
  Liberty views and is an estimate to that extent (integration notes,
  section Figures that rest on the kit's SRAM views).

## Using the repository

You need the tools installed on this machine: `signoff` (the project's
sign-off command), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator,
Icarus Verilog, SymbiYosys, KLayout, Python 3 with NumPy, and the ihp-sg13g2
kit under `$PDK_ROOT`. `.ci/run` installs the Debian packages that the
project uses and stops if one of the others is missing.

The sign-off command `signoff` is the project's sign-off, and only its
verdict SIGNOFF PASS signs a revision off. The project's own scripts in
`scripts/` cover only what it does not measure: scan shift through every
chain, a four-state simulation, clock tree skew, insertion delay and the
150 ps bound on every clock pin (SRAM pins included, which sign-off's slew
item leaves out), outline and chain targets, the hand-off views against the
block's own timing, and the timing gate before detailed routing.

| Command | What it does |
|---|---|
| `make ci` | The test command, with the derivative's part beside the released chain's: sign-off's lock, design, bench, mutant and coverage checks, the reset transfer bench with its bad copies, the trigger path unit test, the bank proofs and the ECO 2 overrun proof, the flow through detailed placement with its checks, sign-off's early run on the placed database, the floorplan and scan target checks, every project check on its bad input, the lock, design, bench and unit tests of both ECO revisions, and for the derivative sign-off's lock, design and bench checks, its bench checks with their mutants, its bank proofs, unit tests, and flow through detailed placement with the flow, floorplan and early checks |
| `make detail` | Synthesis, floorplan, scan, grid, global and detailed placement |
| `make finish` | The flow on to the routed database with its filler cells, and the GDS |
| `make views` | Hand-off views in `build/views/elblag_trig/` |
| `make signoff` | The release from a clean checkout: the base, both ECO revisions and the derivative built side by side, each on 8 threads (the ECO stages on 4), the sign-off command on all four with `--record`, the project's checks, unit tests, proofs and bench checks of each, the reset transfer bench on every revision, the strict antenna deck on all four, and the views check on both delivered revisions and on the derivative against the base |
| `make reset-tests`, `make test-reset-tests` | The reset transfer bench on the base and on each revision's copy, and the same tests on release 1.1's transfers and two other bad copies |
| `make b6-detail`, `make b6-finish`, `make b6-views` | The derivative's flow stages in `build/b6/flow` and views in `build/views/elblag_trig_b6/`; any stage target takes the `b6-` prefix |
| `make b6-signoff` | The derivative alone: the sign-off command and its checks |
| `make b6-tests`, `make test-b6-tests`, `make b6-formal` | The derivative's bench checks on the released bench and the overrun test, the same checks on their mutants, and its bank proofs |
| `make eco1`, `make eco2` | The ECO revisions on the routed database before them, to the GDS |
| `make eco1-views`, `make eco2-views` | Hand-off views of each ECO revision |
| `make check-views` | The views check: the Liberty models against the block's own port timing, the SDC files, and with `VIEWS_OTHER` the LEF and pin order of two revisions |
| `make unit-map` | A picture of the placed cells coloured by unit (`UNIT_MAP_STAGE=final` for the routed design) |
| `make buffer-causes` | Buffers and ties by cause (`CAUSES_STAGE=final` and so on) |
| `make extra-drc`, `make density-drc` | The kit's DRC deck with its extra rules, or with its density rules, on the routed GDS; `eco1-` and `eco2-` prefixes run them on each ECO revision. Not part of `make signoff` |
| `make strict-antenna` | The kit's antenna deck with a stricter diode rule, in which a gate's metal counts as unprotected until a diffusion joins its net on that layer or below, on the routed GDS, judged by `scripts/strict_antenna.py`; `make eco1-strict-antenna` and `make eco2-strict-antenna` on each ECO revision, `make b6-strict-antenna` on the derivative. All four run in `make signoff` |

Every stage writes a checkpoint under `build/flow/STAGE/` (the derivative's
under `build/b6/flow/STAGE/`) and is redone when the content of its inputs
changes. Each design's own settings are in `flow/designs/NAME.tcl`. `build/` may be a link to a cache folder.

## Documents

- Elblag-TRIG interface specification (`doc/interface.rst`): ports, register
  ring and map, and behaviour
- Elblag-TRIG trigger path specification (`doc/trigger_path.rst`): the
  arithmetic of the trigger path
- Elblag-TRIG implementation plan (`doc/plan.rst`): floorplan, clocking and
  budgets
- Elblag-TRIG design review (`doc/design_review.rst`)
- Elblag-TRIG integration notes (`doc/integration.rst`): what the chip team
  receives and how to connect it
- Elblag-TRIG ECO revisions (`doc/eco.rst`)
- Runs (`runs/README.rst`): the table of runs, their records and the RTL
  freeze
- Testbench (`tb/README.rst`)
