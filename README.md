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
delivered.

<img src="runs/img/routed_14.png" alt="Routed layout of the base, run 14" width="600">

## Targets and results

Every figure below is from run 18, `make signoff` on the stage inputs of
commit 1b524eb, unless the last column names another run. Run 18's databases
are those of runs 14 and 15 byte for byte. Run 17 rebuilt them from an empty
build folder on commit 5108792, and run 18 ran the changed repair stages
again on a copy of that folder, with equal results.

| Target | Bar and its source | Base, `elblag_trig` | ECO revision, `elblag_trig_eco2` | Run |
|---|---|---|---|---|
| Main clock setup, slow corner, OCV | 7.142 ns (140 MHz), WNS >= 0 (specification) | +0.330 ns | +0.329 ns | 18 |
| Placed timing before the tree | WNS no worse than -0.36 ns (plan) | +0.026 ns | as the base | 14 (4632563), 17 (5108792) |
| Hold, every mode and corner | >= 0 (specification) | +0.063 ns (fast, shift) | +0.063 ns (fast, shift) | 18 |
| Port skew | 0.5 ns in func, 1.2 ns in shift (sign-off) | 0.143 ns | 0.142 ns | 18 |
| Register clock pin slew, typical | 150 ps (sign-off) | 67 ps | 67 ps | 18 |
| SRAM clock pin slew, typical | none set | 330 ps (bank 6 `B_CLK`) | 333 ps | 18 |
| `clk` skew and mean insertion delay, registers | a few hundred ps of skew as the aim (plan) | 0.578 ns, 3.051 ns at slow; 0.273 ns, 1.382 ns at fast | 0.578 ns, 3.052 ns at slow; 0.273 ns, 1.382 ns at fast | 18 |
| `ring_clk` skew and mean insertion delay | none set | 0.241 ns, 3.308 ns at slow; 0.143 ns, 1.380 ns at fast | 0.240 ns, 3.308 ns at slow; 0.143 ns, 1.380 ns at fast | 18 |
| Carrier loop stage slack for ECO 1, slow, OCV | >= 2.5 ns in the base (plan) | 2.701 ns on the nominal extraction, 2.686 ns on the views' slow parasitics | 0.574 ns and 0.444 ns after the rounding | 14 and 15 (nominal), 18 (views) |
| ECO cells added and moved | at most 150 for each ECO (specification) | -- | ECO 1: 106 added, 0 moved; ECO 2: 6 added, 0 moved | 18 |
| Scan | 8 balanced chains (specification) | 8 chains of 557 | 7 of 557 and one of 558 | 18 |
| Throughput | 1000 samples per kcycle (sign-off goal) | 1000 | 1000 | 18 (bench) |
| Carrier loop, new phase | within 9 cycles (specification) | 7 cycles | 7 cycles | by design (trigger path specification, Advance and latency), matched by the trigger path unit test |
| Timing loop, new interval | within 12 cycles (specification) | 8 cycles | 8 cycles | by design (trigger path specification, Advance and latency), matched by the trigger path unit test |
| Cells | about 32,000, an estimate (specification) | 42,343 after synthesis; 55,267 routed, 42,557 without buffers and ties | 42,416 after synthesis; 55,377 routed, 42,657 without | 18 |
| Utilization | 45% (specification) | 46.6% routed (45.8% by the plan's formula at freeze) | 46.7% routed | 18, 11 (0b47caa) |
| Outline | 2:1, long edges north and south (specification) | 2,952 x 1,476 um | the same | 18 |
| Static IR drop | at most 3% per rail (specification) | 0.11% at 66.3 mW | 0.11% at 66.3 mW | 18 |
| DRC, LVS | clean (specification) | clean; extra rules clean | clean; extra rules clean | 18; extra rules 15 (50d4f26) and 17 (5108792) |
| Coverage | 90% of lines and branches (sign-off) | 98.5% lines, 97.3% branches | 98.5% lines, 97.3% branches | 18 |
| Mutants | 85% caught, 70% in control (sign-off) | 29 of 30, 20 of 20 in control | 29 of 30, 20 of 20 in control | 18 |

## Status

The base, `elblag_trig`, ECO 1, `elblag_trig_eco1`, and ECO 2,
`elblag_trig_eco2`, are signed off. In run 18 the sign-off command gave
SIGNOFF PASS on all three configurations from one `make signoff`, with
`--record` and the `lock` item judged, and every project check passed on
each revision. `signoff/pending` is empty. Release 1.0 is tag `v1.0`. Its
stage inputs are those of commit 1b524eb, and the commits after 1b524eb
change only records and documents.

The RTL was frozen at commit 1d0747b and has changed once since, in commit
a922d75, for run 13's setup miss on the write gates (runs table, RTL freeze).
Each ECO is a scripted stage on the routed database before it, with its RTL,
model, bench and document changes as patches in `eco/` (ECO revisions
document).

Open items:

- `make strict-antenna` finds 8 markers on the GDS of the base and of both
  ECO revisions: the two gate areas of bank 8's `write_data_q[10]` register,
  counted unprotected on Metal4 to TopMetal2 by the stricter rule, at a
  cumulative ratio of 200.77 against 200 (run 17). Sign-off's antenna check
  and the kit's deck pass them, and they are not repaired.
- Utilization is 46.6% routed in the base and 46.7% in ECO 2, against the
  specification's 45%. The outline was fixed at RTL freeze at 45.8% by the
  plan's formula, because synthesis gave 42,343 cells against the estimate
  of about 32,000, and the locked die area keeps it. The buffers and ties of
  the routed base are counted by cause in run 14's record.
- The GDS has no metal or Activ fill, and the kit's density rules, which
  sign-off leaves out, fail on the block alone (`make density-drc` on run
  14's GDS, which equals run 18's, recorded with run 18).
  The chip's fill must cover the block, as the integration notes say.
- The slow and fast SPEF files and Liberty models carry the flow's scaled
  capacitance of the nominal extraction (x1.12 and x0.88), not sign-off's
  own maximum and minimum RC. On the slow file the worst setup slack is
  +0.180 ns, against sign-off's +0.330 ns (run 18).
- `ring_clk` is matched to `clk` on placement estimates at the slow corner.
  Routed, its mean is 0.257 ns later than `clk`'s at slow and equal to it at
  fast (run 18). Scan shift passes hold at sign-off.
- The first pass-through stage is gated on `pt_in_valid`, which puts an
  input pin on a clock gate's enable.
- The tree builder hung the clock pins of banks 3, 4 and 6 on one delay
  buffer across 700 um of wire, so bank 6's `B_CLK` sees a 330 ps edge at
  the typical corner (403 ps at slow), against the 150 ps that sign-off
  holds the register clock pins to. Sign-off's clock pin slew figure (67 ps)
  does not include the SRAM clock pins, and its Liberty slew limits pass.
  A clock buffer for each SRAM beside its pins (run 19, a trial on the
  base) took every SRAM clock edge under 40 ps and gave SIGNOFF PASS with
  +0.363 ns of setup, but spread the `clk` registers to 0.839 ns at slow
  against 0.578 ns and left the ECO 1 stage 2.314 ns of slack in the base,
  so ECO 1 on it failed setup by 0.104 ns. It is not in release 1.0.
- The detail stage names the SRAM read data buffers and their nets from one
  base name, so 375 nets share their buffer's name until the finish stage
  renames them.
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
chain, a four-state simulation, clock tree skew and insertion delay, outline
and chain targets, the hand-off views against the block's own timing, and
the timing gate before detailed routing.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench, mutant and coverage checks, the trigger path unit test, the bank proofs and the ECO 2 overrun proof, the flow through detailed placement with its checks, sign-off's early run on the placed database, the floorplan and scan target checks, every project check on its bad input, and the lock, design, bench and unit tests of both ECO revisions |
| `make detail` | Synthesis, floorplan, scan, grid, global and detailed placement |
| `make finish` | The flow on to the routed database with its filler cells, and the GDS |
| `make views` | Hand-off views in `build/views/elblag_trig/` |
| `make signoff` | Every stage from a clean checkout, the sign-off command on the base with `--record`, the project's checks, then both ECO revisions with their views, sign-off, checks and unit tests, and the views check on both delivered revisions |
| `make eco1`, `make eco2` | The ECO revisions on the routed database before them, to the GDS |
| `make eco1-views`, `make eco2-views` | Hand-off views of each ECO revision |
| `make check-views` | The views check: the Liberty models against the block's own port timing, the SDC files, and with `VIEWS_OTHER` the LEF and pin order of two revisions |
| `make unit-map` | A picture of the placed cells coloured by unit (`UNIT_MAP_STAGE=final` for the routed design) |
| `make buffer-causes` | Buffers and ties by cause (`CAUSES_STAGE=final` and so on) |
| `make extra-drc`, `make density-drc` | The kit's DRC deck with its extra rules, or with its density rules, on the routed GDS; `eco1-` and `eco2-` prefixes run them on each ECO revision. Not part of `make signoff` |
| `make strict-antenna` | The kit's antenna deck with a stricter diode rule, in which a gate's metal counts as unprotected until a diffusion joins its net on that layer or below, on the routed GDS, judged by `scripts/strict_antenna.py`; `make eco1-strict-antenna` and `make eco2-strict-antenna` on each ECO revision. Not part of `make signoff` |

Every stage writes a checkpoint under `build/flow/STAGE/` and is redone when
the content of its inputs changes. `build/` may be a link to a cache folder.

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
