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
once and placed twice on the ASIC. Two ECO revisions, `elblag_trig_eco1` and
`elblag_trig_eco2`, are applied to its routed database.

![Routed layout, run 14](runs/img/routed_14.png)

## Status

All three revisions are signed off. The base, `elblag_trig`, gave SIGNOFF
PASS in run 14 (`runs/14_write_turn.rst`), whose every stage has the inputs
of commit 4632563, with 29 items passed and `signoff/pending` empty: setup
and hold in both modes at every corner, slew, capacitance and fanout, port
skew, clock pin slew, DRC, LVS, routing, antennas, IR drop, crossings,
equivalence, gate-level simulation, coverage, mutants and the RTL
comparison. ECO 1, `elblag_trig_eco1`, and ECO 2, `elblag_trig_eco2`, were
applied to run 14's routed base and gave SIGNOFF PASS with 30 items passed
each, `frozen` and `goals` among them, in run 15
(`runs/15_eco_revisions.rst`). Run 16, the release run, gave SIGNOFF PASS
on all three configurations again from one `make signoff`, and run 17
(`runs/17_clean_release.rst`) did so from an empty build folder on the
release commit, rebuilding databases equal to runs 14 and 15 byte for
byte. The project's
scan shift, clock tree and targets scripts pass on all three databases, the
four-state script on the base, and the views check on the base's and ECO
2's views, whose LEF and pin order are identical. What is open is listed under Open items.

The sign-off command `signoff` is the project's sign-off: only its verdict
SIGNOFF PASS signs the block off. The project's own scripts in `scripts/`
cover only what it does not measure: scan shift through every chain, a
four-state simulation, clock tree skew and insertion delay, outline and
chain targets, and the hand-off views against the block's own timing.

`make strict-antenna` is a further check of the project's own, and it is not
part of `make signoff`. It writes a stricter copy of the kit's KLayout antenna
deck to `build/strict_antenna/`, runs it on the routed GDS, and fails on any
marker or on a report that is missing or lacks one of the deck's rule
categories. In that copy the metal and via area of a gate's net counts against
the limits for a gate without a diode (Ant.b, Ant.d) until a diffusion joins
the net on that layer or below. A gate whose driver is joined only on a higher
metal, as can happen at the SRAM pins, is therefore not taken as protected on
the lower metals.

## Release 1.0

Release 1.0 is tag `v1.0`. It delivers the base and the ECO revision,
`elblag_trig_eco2`, each with its GDS, scan-inserted netlist, SPEF by corner,
LEF abstract, Liberty model by corner, SDC by mode and pin order file, from
`make views` and `make eco2-views` (`doc/integration.rst`). Run 16
(`runs/16_release.rst`) is `make signoff` on a fresh clone of commit
8d9d9cf, whose build folder held runs 14 and 15: no stage of the flow was
out of date, and the sign-off command gave SIGNOFF PASS on all three
configurations with `--record`, with the project's checks passing on each
revision. Its `--record` figures matched those already in
`runs/signoff.csv`. The tagged commit adds to 8d9d9cf only the run's record
and the documents that cite it. Run 17 (`runs/17_clean_release.rst`) is
`make signoff` on a fresh clone of the tagged commit, 5108792, with an
empty build folder: make rebuilt the base and both ECO revisions from
synthesis, every database came out equal to those of runs 14 and 15, and
the sign-off command gave SIGNOFF PASS on all three configurations, with
the `lock` item judged and every project check passing.

## RTL freeze

The RTL was frozen at commit 1d0747b, which gave each SRAM wrapper its own
write port register (the worst routed path of run 9). It has changed once
since, in commit a922d75, for run 13's setup miss on the clock gating checks
of the write gates: each bank's write gate now opens for the bank's turn,
decoded from a second register of the write pointer that drives only the
write ports, and the write enable still follows the commit, so the write
latency is unchanged. The bank range proof shows that the copy equals the
pointer, and the bench, coverage and mutants passed on the new RTL. From
here on, an RTL change needs a reason from a report, a review or a failing
test, named in its commit. The outline stands at freeze: the measured cells
give 45.8% by the plan's formula (run 11).

## Targets and results

Figures come from the runs named in the last column, recorded in
`runs/README.rst`. Run 14's closing database has the stage inputs of commit
4632563, and run 15 built the ECO revisions on it with the ECO scripts of
commit 50d4f26. The bench, coverage and mutant figures are those of each
revision's sign-off; ECO 2's mutant figure is from run 16, after the ECO 1
patch gained a bench case (commit 60fc953).

| Target | Specification | Base, measured | ECO revision (ECO 2), measured | Run |
|---|---|---|---|---|
| Main clock, slow corner, setup | 7.142 ns (140 MHz), WNS >= 0 | +0.330 ns (routed, max RC, OCV) | +0.329 ns | 14, 15 |
| Placed timing before the tree | WNS no worse than -0.36 ns | +0.026 ns | as the base | 14 |
| Hold, every mode and corner | >= 0 | +0.063 ns (fast, shift) | +0.063 ns | 14, 15 |
| Port skew | 0.5 ns in func, 1.2 ns in shift | 0.143 ns | 0.142 ns | 14, 15 |
| Clock pin slew, typical | 150 ps | 67 ps | 67 ps | 14, 15 |
| clk skew and mean insertion delay, registers | no limit; a few hundred ps as the aim | 0.549 ns, 2.975 ns at slow; 0.290 ns, 1.422 ns at fast | 0.549 ns, 2.977 ns at slow; 0.290 ns, 1.422 ns at fast | 14, 15 |
| ring_clk skew and mean insertion delay | no limit | 0.242 ns, 3.262 ns at slow; 0.148 ns, 1.398 ns at fast | the same | 14, 15 |
| ECO 1 stage slack | >= 2.5 ns in the base | 2.701 ns routed (the proportional term; flow's extraction, slow, OCV) | 0.574 ns after the rounding | 14, 15 |
| Throughput | 1000 samples per kcycle | 1000 | 1000 | 14, 15, bench |
| Carrier loop, new phase | within 9 cycles | 7 cycles | 7 cycles | trigger path specification |
| Timing loop, new interval | within 12 cycles | 8 cycles | 8 cycles | trigger path specification |
| Cells | about 32,000 (planned, corrected to about 38,800) | 42,343 after synthesis, mapped by unit; 55,267 routed with buffers and ties, 42,557 without | 42,416 after synthesis; 55,377 routed, 42,657 without buffers and ties | 14, 15 |
| Utilization | 45% | 45.8% by the plan's formula (run 11), 46.6% routed | 46.7% routed | 14, 15 |
| Outline | 2:1, long edges north and south | 2,952 x 1,476 um die | the same | 3 |
| Static IR drop | at most 3% per rail | 0.11%, at 66.3 mW | 0.11%, at 66.3 mW | 14, 15 |
| DRC, LVS | clean | clean, also with the kit's extra DRC rules (run 15, on run 14's GDS) | clean, also with the kit's extra DRC rules (run 17, on run 15's GDS) | 14, 15, 17 |
| Scan | 8 balanced chains | 8 chains of 557 | 7 chains of 557 and one of 558 | 14, 15 |
| Coverage | 90% of lines and branches | 98.5% lines, 97.3% branches | 98.5% lines, 97.3% branches | 14, 15 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30 (2 equivalent), 20 of 20 in control; 1 survivor, proved equivalent by the project | 29 of 30 (2 equivalent), 20 of 20 in control; the same survivor | 14, 16 |

## ECO revisions

`make signoff` applies ECO 1 to the routed base and ECO 2 to ECO 1, each as
a scripted stage on the routed database (`eco/eco.tcl`, `eco/patch.py`,
described in `doc/eco.rst`), then builds each revision's views and runs its
own sign-off configuration (`signoff/elblag_trig_eco1.toml`,
`signoff/elblag_trig_eco2.toml`) with `--record` and the project's scripts.
ECO 1 rounds the carrier loop filter's two terms to nearest, and ECO 2 adds
the sticky `STATUS.OVERRUN` flag. The figures below are run 15's, on run
14's base.

| Target | Specification | ECO 1 | ECO 2 | Run |
|---|---|---|---|---|
| Cells added and moved | at most 150 | 106 added (96 by the patch, 10 by its repair), 1 removed, 0 moved | 6 added (4 and 2), 1 removed, 0 moved | 15 |
| ECO 1 stage slack, slow, OCV | >= 0 after the ECO | 0.573 ns (2.701 ns in the base) | 0.574 ns | 15 |
| Setup, every mode and corner | WNS >= 0 | +0.330 ns | +0.329 ns; `overrun_flag` +2.03 ns (views' SPEF) | 15 |
| Hold, every mode and corner | >= 0 | +0.063 ns | +0.063 ns | 15 |
| Nets routed again | no limit | 161 | 15 | 15 |
| Scan chains | balanced within one flip-flop | 8 of 557 | 557 and one of 558 (`overrun_flag` in chain 1) | 15 |
| Sign-off verdict | SIGNOFF PASS | PASS, 30 items | PASS, 30 items | 15 |

Each revision's `[frozen]` table keeps the ports, pins, pin order, outline,
clock tree and the place of every start cell, and names its exceptions:
the hold delay cell that ECO 1's patch leaves without a load, and ECO 2's
new clock sink and the tie cell it replaces. The frozen check caught the
first of these in run 15's first ECO 1 sign-off, and the exception was
added with its reason.

## Open items

- `make strict-antenna` finds 8 markers on run 14's GDS, the two gate areas
  of bank 8's `write_data_q[10]` register on its write data net, counted
  unprotected on Metal4 to TopMetal2 by the stricter rule, at a cumulative
  ratio of 200.77 against 200. `make eco1-strict-antenna` and
  `make eco2-strict-antenna` find the same 8 on the ECO revisions' GDS
  (run 17). Sign-off's antenna check and the kit's deck pass them, and
  they are not repaired.
- `ring_clk` is matched to `clk` on placement estimates at the slow corner.
  Routed, its mean is 0.287 ns later than `clk`'s at slow and 0.024 ns
  earlier at fast (run 14); scan shift passes hold in sign-off.
- The first pass-through stage is gated on `pt_in_valid`, which puts an
  input pin on a clock gate's enable.
- Bank 6's `B_CLK` reads over 0.40 ns of slew at the slow corner on maximum
  RC. Clock pin slew is judged at the typical corner, where it passes.
- The detail stage names the SRAM read data buffers and their nets from one
  base name, so 375 nets share their buffer's name until the finish stage
  renames them. Databases before finish give a netlist that only the scan
  shift script, which renames them too, can read.

## Using the repository

You need the tools installed on this machine: `signoff` (the project's
sign-off command), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator,
Icarus Verilog, SymbiYosys, KLayout, Python 3 with NumPy, and the ihp-sg13g2
kit under `$PDK_ROOT`. `.ci/run` installs the Debian packages the project
uses and stops if one of the others is missing.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench, mutant and coverage checks, the trigger path unit test, the bank proofs and the ECO 2 overrun proof, the flow through detailed placement with its checks, sign-off's early run on the placed database, the floorplan and scan target checks and their bad inputs, the strict antenna check on its test reports, and the lock, design and bench checks of both ECO configurations |
| `make detail` | Synthesis, floorplan, scan, grid, global and detailed placement |
| `make finish` | The flow on to the routed, filled database and the GDS |
| `make views` | Hand-off views in `build/views/elblag_trig/` |
| `make unit-map` | A picture of the placed cells coloured by unit (`UNIT_MAP_STAGE=final` for the routed design) |
| `make signoff` | Every stage from a clean checkout, the sign-off command on the base with `--record`, the project's checks, then both ECO revisions with their views and sign-off, and the views check on both |
| `make eco1`, `make eco2` | The ECO revisions on the routed database before them, to the GDS |
| `make eco1-views`, `make eco2-views` | Hand-off views of each ECO revision |
| `make check-views` | The views check: the Liberty models against the block's own port timing, the SDC files, and with `VIEWS_OTHER` the LEF and pin order of two revisions |
| `make buffer-causes` | Buffers and ties by cause (`CAUSES_STAGE=postroute` and so on) |
| `make extra-drc` | The kit's DRC deck with its extra rules, on the routed GDS (about an hour); `make eco1-extra-drc` and `make eco2-extra-drc` on each ECO revision's |
| `make strict-antenna` | The kit's antenna deck with the stricter diode rule, on the routed GDS (`CHECK_GDS` for another), judged by `scripts/strict_antenna.py`; `make eco1-strict-antenna` and `make eco2-strict-antenna` on each ECO revision's. Not part of `make signoff` |
| `make eco1-src`, `make eco2-src` | Patched copies of the sources for the ECO revisions |

Every stage writes a checkpoint under `build/flow/STAGE/` and is redone when
the content of its inputs changes. `build/` may be a link to a cache folder.

## Documents

- `doc/interface.rst`: ports, register ring and map, and behaviour
- `doc/trigger_path.rst`: arithmetic of the trigger path
- `doc/plan.rst`: the implementation plan, floorplan, clocking and budgets
- `doc/design_review.rst`: faults found in the plan and what covers them
- `doc/integration.rst`: what the chip team receives and how to connect it
- `doc/eco.rst`: the two late changes
- `runs/README.rst`: the table of runs and their records
- `tb/README.rst`: the testbench runs
