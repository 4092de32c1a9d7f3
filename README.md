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
on a die 13% smaller.

<img src="runs/img/routed_14.png" alt="Routed layout of the base, run 14" width="600">

## Targets and results

Every figure below is from run 23, `make signoff` on commit 9d18fdf from
run 20's build folder, unless the last column names another run. Run 23
built the base and both ECO revisions again, to final databases equal byte
for byte to release 1.0's, beside the derivative, and signed off all four.

| Target | Bar and its source | Base, `elblag_trig` | ECO revision, `elblag_trig_eco2` | Derivative, `elblag_trig_b6` | Run |
|---|---|---|---|---|---|
| Main clock setup, slow corner, OCV | 7.142 ns (140 MHz), WNS >= 0 (specification) | +0.330 ns | +0.329 ns | +0.522 ns | 23 |
| Placed timing before the tree | WNS no worse than -0.36 ns (plan) | +0.026 ns | as the base | +0.016 ns | 14 (4632563), 22 |
| Hold, every mode and corner | >= 0 (specification) | +0.063 ns (fast, shift) | +0.063 ns (fast, shift) | +0.071 ns (fast, shift) | 23 |
| Port skew | 0.5 ns in func, 1.2 ns in shift (sign-off) | 0.143 ns | 0.142 ns | 0.171 ns | 23 |
| Register clock pin slew, typical | 150 ps (sign-off) | 67 ps | 67 ps | 70 ps | 23 |
| SRAM clock pin slew, typical | 150 ps, the register bound, which the plan applies to every clock pin (sign-off leaves SRAM pins out) | **330 ps** (bank 6 `B_CLK`), miss of release 1.0 | **333 ps**, miss of release 1.0 | 23.5 ps | 23 |
| `clk` skew and mean insertion delay, registers | a few hundred ps of skew as the aim (plan) | 0.578 ns, 3.051 ns at slow; 0.273 ns, 1.382 ns at fast | 0.578 ns, 3.052 ns at slow | 0.453 ns, 1.862 ns at slow; 0.179 ns, 0.829 ns at fast | 23 |
| `ring_clk` skew and mean insertion delay | none set | 0.241 ns, 3.308 ns at slow | 0.240 ns, 3.308 ns at slow | 0.314 ns, 2.127 ns at slow | 23 |
| Carrier loop stage slack for ECO 1, slow, OCV | >= 2.5 ns in the base (plan) | 2.701 ns on the nominal extraction | 0.573 ns after the rounding | built in | 23 |
| ECO cells added and moved | at most 150 for each ECO (specification) | -- | ECO 1: 106 added, 0 moved; ECO 2: 6 added, 0 moved | -- | 23 |
| Scan | 8 balanced chains (specification) | 8 chains of 557 | 7 of 557 and one of 558 | 2 of 527 and 6 of 526 | 23 |
| Throughput | 1000 samples per kcycle (sign-off goal) | 1000 | 1000 | 1000 | 23 (bench) |
| Carrier loop, new phase | within 9 cycles (specification) | 7 cycles | 7 cycles | 7 cycles | by design (trigger path specification, Advance and latency), matched by the trigger path unit test |
| Timing loop, new interval | within 12 cycles (specification) | 8 cycles | 8 cycles | 8 cycles | as above |
| Cells | about 32,000, an estimate (specification) | 42,343 after synthesis | 42,416 after synthesis | 42,698 after synthesis, 733 ties against the base's 4,466 | 23 |
| Utilization | 45% (specification) | 46.6% routed (45.8% by the plan's formula at freeze) | 46.7% routed | 45.1% routed (44.9% by the formula at freeze) | 23 |
| Outline | 2:1, long edges north and south (specification) | 2,952 x 1,476 um | the same | 2,746 x 1,373 um, pins at the base's places | 23 |
| Static IR drop | at most 3% per rail (specification) | 0.11% at 66.3 mW | 0.11% at 66.3 mW | 0.13% at 60.6 mW | 23 |
| DRC, LVS | clean (specification) | clean; extra rules clean | clean; extra rules clean | clean; extra rules not run | 23; extra rules 15 and 17 |
| Strict antenna deck | ratio 200 | 8 markers at 200.77 | 8 markers at 200.77 | clean | 17, 23 |
| Coverage | 90% of lines and branches (sign-off) | 98.5% lines, 97.3% branches | 98.5%, 97.3% | 98.5%, 97.3% | 23 |
| Mutants | 85% caught, 70% in control (sign-off) | 29 of 30, 20 of 20 in control | 29 of 30, 20 of 20 | all | 23 |

## Status

Release 1.1 is commit 9d18fdf: its sources and flow are those of that
commit, and the commits after it change only records and documents. Release
1.0 is commit 50193db. In run 23 the sign-off command gave SIGNOFF PASS on
`elblag_trig`, `elblag_trig_eco1`, `elblag_trig_eco2` and `elblag_trig_b6`
from one `make signoff`, and the project's checks passed on each, but for
the open item of the base's SRAM clock pins below. `tb/pending` holds that
item alone, under the project's own key `sram_clock_pin_edges`. Run 23 took
126 minutes. `.ci/run` passed on a fresh clone of 9d18fdf with an empty
HOME in 14 minutes.

The derivative's outline, 2,746 x 1,373 um (3,770,258 um2), is fixed at its
RTL freeze, commit 1ed660e, from the measured cells (implementation plan,
section Derivative with six 512x32 SRAMs). Its locked limits do not hold
the outline yet.

Open items:

- **SRAM clock pins of the base and the ECO revision.** The tree builder
  hung the clock pins of banks 3, 4 and 6 on one delay buffer across 700 um
  of wire, so bank 6's `B_CLK` sees a 330 ps edge at the typical corner
  (403 ps at slow), and bank 3's `A_CLK` 181 ps and bank 8's `B_CLK`
  165 ps, against the 150 ps that sign-off holds the register clock pins to.
  Sign-off's `clocks` tree item counts 4,484 clock pins and its slew item
  4,460, so its slew check leaves the 24 SRAM clock pins out. The tree of
  the delivered revisions is frozen, so this is a miss of release 1.0. It
  stands in `tb/pending` with a reason that starts with 'tool:', and the
  project's clock tree script, which holds every clock pin to the bound,
  stands in (run 20). The derivative meets the bound with a buffer beside
  each SRAM.
- `make strict-antenna` finds 8 markers on the GDS of the base and of both
  ECO revisions: the two gate areas of bank 8's `write_data_q[10]` register,
  counted unprotected on Metal4 to TopMetal2 by the stricter rule, at a
  cumulative ratio of 200.77 against 200 (run 17). The derivative is clean.
- Utilization is 46.6% routed in the base and 46.7% in ECO 2, against 45%.
  The outline was fixed at RTL freeze at 45.8% by the plan's formula, and
  the locked die area keeps it.
- The GDS has no metal or Activ fill, and the kit's density rules, which
  sign-off leaves out, fail on the block alone (`make density-drc`, run 18).
  The chip's fill must cover the block, as the integration notes say.
- The hand-off models time the standard cells with the kit's Liberty,
  revision 0.1.4, and sign-off with the flow platform's copy, revision
  0.1.3, whose cells are faster. On the base's slow SPEF the worst setup
  slack is +0.180 ns with the first and +0.330 ns with the second, and the
  parasitics make no difference (run 20's database, in run 23's record).
  The models are the more pessimistic, by 19 to 73 ps on a setup arc at
  slow.
- `ring_clk` is matched to `clk` on placement estimates at the slow corner.
  Routed, its mean is 0.257 ns later than `clk`'s at slow in the base and
  0.265 ns in the derivative. Scan shift passes hold at sign-off.
- The first pass-through stage is gated on `pt_in_valid`, which puts an
  input pin on a clock gate's enable.
- The detail stage names the SRAM read data buffers and their nets from one
  base name, so they share their buffer's name until the finish stage
  renames them.
- The one-cycle wait at a record's start is a guard that never fires: the
  cycle before a record's first read never holds a read. The released bench
  cannot see several of the derivative's rules, such as a read twice from
  one bank or read data taken a cycle early, and the derivative's own
  checks and proofs cover them (design review, What the released bench
  cannot check on six banks). The overrun flag's proof runs on the ECO 2
  copy, not on the derivative's.
- The views check compares the slow and fast models with the block. The
  typical model's earliest arcs are written but not compared.
- Release 1.0's GDS files carried the time of their stream-out, so their
  MD5s cannot be matched by a rebuild; run 20 matched the final databases.
  From release 1.1 the GDS is written without it.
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
| `make ci` | The test command, with the derivative's part beside the released chain's: sign-off's lock, design, bench, mutant and coverage checks, the trigger path unit test, the bank proofs and the ECO 2 overrun proof, the flow through detailed placement with its checks, sign-off's early run on the placed database, the floorplan and scan target checks, every project check on its bad input, the lock, design, bench and unit tests of both ECO revisions, and for the derivative sign-off's lock, design and bench checks, its bench checks with their mutants, its bank proofs, unit tests, and flow through detailed placement with the flow, floorplan and early checks |
| `make detail` | Synthesis, floorplan, scan, grid, global and detailed placement |
| `make finish` | The flow on to the routed database with its filler cells, and the GDS |
| `make views` | Hand-off views in `build/views/elblag_trig/` |
| `make signoff` | Release 1.1 from a clean checkout: the base, both ECO revisions and the derivative built side by side, each on 8 threads (the ECO stages on 4), the sign-off command on all four with `--record`, the project's checks, unit tests, proofs and bench checks of each, the strict antenna deck on the derivative, and the views check on both delivered revisions and on the derivative against the base |
| `make b6-detail`, `make b6-finish`, `make b6-views` | The derivative's flow stages in `build/b6/flow` and views in `build/views/elblag_trig_b6/`; any stage target takes the `b6-` prefix |
| `make b6-signoff` | The derivative alone: the sign-off command and its checks |
| `make b6-tests`, `make test-b6-tests`, `make b6-formal` | The derivative's bench checks on the released bench and the overrun test, the same checks on their mutants, and its bank proofs |
| `make eco1`, `make eco2` | The ECO revisions on the routed database before them, to the GDS |
| `make eco1-views`, `make eco2-views` | Hand-off views of each ECO revision |
| `make check-views` | The views check: the Liberty models against the block's own port timing, the SDC files, and with `VIEWS_OTHER` the LEF and pin order of two revisions |
| `make unit-map` | A picture of the placed cells coloured by unit (`UNIT_MAP_STAGE=final` for the routed design) |
| `make buffer-causes` | Buffers and ties by cause (`CAUSES_STAGE=final` and so on) |
| `make extra-drc`, `make density-drc` | The kit's DRC deck with its extra rules, or with its density rules, on the routed GDS; `eco1-` and `eco2-` prefixes run them on each ECO revision. Not part of `make signoff` |
| `make strict-antenna` | The kit's antenna deck with a stricter diode rule, in which a gate's metal counts as unprotected until a diffusion joins its net on that layer or below, on the routed GDS, judged by `scripts/strict_antenna.py`; `make eco1-strict-antenna` and `make eco2-strict-antenna` on each ECO revision. Not part of `make signoff` |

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
