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

The base, `elblag_trig`, is signed off: run 14 (`runs/14_write_turn.rst`),
whose every stage has the inputs of commit 4632563, gave SIGNOFF PASS with
29 items passed and `signoff/pending` empty, among them setup and hold in
both modes at every corner, slew, capacitance and fanout, port skew, clock
pin slew, DRC, LVS, routing, antennas, IR drop, crossings, equivalence,
gate-level simulation, coverage, mutants and the RTL comparison. The
project's scan shift, four-state, clock tree and targets scripts pass on
it. The ECO revisions are built from run 14's routed base by `make
signoff`; their state is given below.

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
4632563. The bench, coverage and mutant figures are those of run 14's
sign-off.

| Target | Specification | Base, measured | Run |
|---|---|---|---|
| Main clock, slow corner, setup | 7.142 ns (140 MHz), WNS >= 0 | +0.330 ns (routed, max RC, OCV) | 14 |
| Placed timing before the tree | WNS no worse than -0.36 ns | +0.026 ns | 14 |
| Hold, every mode and corner | >= 0 | +0.063 ns (fast, shift) | 14 |
| Port skew | 0.5 ns in func, 1.2 ns in shift | 0.143 ns | 14 |
| Clock pin slew, typical | 150 ps | 67 ps | 14 |
| clk skew and mean insertion delay, registers | no limit; a few hundred ps as the aim | 0.549 ns, 2.975 ns at slow; 0.290 ns, 1.422 ns at fast | 14 |
| ring_clk skew and mean insertion delay | no limit | 0.242 ns, 3.262 ns at slow; 0.148 ns, 1.398 ns at fast | 14 |
| ECO 1 stage slack in the base | >= 2.5 ns | 2.701 ns routed (the integral term; flow's extraction, slow, OCV) | 14 |
| Throughput | 1000 samples per kcycle | 1000 | 14, bench |
| Carrier loop, new phase | within 9 cycles | 7 cycles | trigger path specification |
| Timing loop, new interval | within 12 cycles | 8 cycles | trigger path specification |
| Cells | about 32,000 (planned, corrected to about 38,800) | 42,343 after synthesis, mapped by unit; 55,267 routed with buffers and ties, 42,557 without | 14 |
| Utilization | 45% | 45.8% by the plan's formula (run 11), 46.6% routed | 14 |
| Outline | 2:1, long edges north and south | 2,952 x 1,476 um die | 3 |
| Static IR drop | at most 3% per rail | 0.11%, at 66.3 mW | 14 |
| DRC, LVS | clean | clean (the kit's extra DRC rules: run 13, clean) | 14 |
| Scan | 8 balanced chains | 8 chains of 557 | 14 |
| Coverage | 90% of lines and branches | 98.5% lines, 97.3% branches | 14 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30 (2 equivalent), 20 of 20 in control; 1 survivor, proved equivalent by the project | 14 |

## ECO revisions

`make signoff` applies ECO 1 to the routed base and ECO 2 to ECO 1, each as
a scripted stage on the routed database (`eco/eco.tcl`, `eco/patch.py`,
described in `doc/eco.rst`), then builds each revision's views and runs its
own sign-off configuration (`signoff/elblag_trig_eco1.toml`,
`signoff/elblag_trig_eco2.toml`) with `--record` and the project's scripts.

Neither ECO revision has been built on run 14's signed-off base to the end,
so neither is signed off, and release 1.0 is not tagged. On that base the
ECO 1 stage stopped twice in the repair of its new cells (ODB-0372, a
dont_touch start net rewired by the resizer), and a third try counted every
start cell as beside a new one through the supply nets. The three fixes are
in `eco/eco.tcl`. The fourth try added 106 cells (96 from the patch, 10 from
its repair), routed them with no routing marker or antenna violation, and
went through the finish stage: the ECO 1 stage slack is 2.701 ns before the
change and 0.573 ns after it, and the finish stage's nominal extraction
gives setup +0.343 ns and hold +0.038 ns. Its views and sign-off had not
run when this state was recorded, and ECO 2 was not started.

The table gives run 13's figures, made on run 13's base with the ECO scripts
of commit ec14065, which had no repair step. There, the scan shift, clock
tree and targets scripts passed on both ECO databases, and the views check
passed on the base's and ECO 2's views, with the same LEF and pin order.

| Target | Specification | ECO 1 | ECO 2 | Run |
|---|---|---|---|---|
| Cells added and moved | at most 150 | 96 added, 0 moved | 4 added, 1 removed, 0 moved | 13 |
| ECO 1 stage slack, slow, OCV | >= 0 after the ECO | 1.159 ns (3.980 ns in the base) | 1.159 ns | 13 |
| Setup, slow | WNS >= 0 | -0.612 ns, the base's miss | -0.621 ns, 25 endpoints: the base's miss and the new overrun_flag at -0.506 ns | 13 |
| Hold, every mode and corner | >= 0 | +0.099 ns | +0.099 ns | 13 |
| Sign-off verdict | SIGNOFF PASS | FAIL: slack and electrical, the base's two misses; rtl, equiv, frozen and goals pass | FAIL: slack and electrical; rtl, equiv, frozen, goals, bench and gatesim pass | 13 |

## Open items

- Both ECO revisions on run 14's base, their sign-off and release 1.0 (above).
- `make strict-antenna` finds 8 markers on run 14's GDS, the two gate areas
  of bank 8's `write_data_q[10]` register on its write data net, counted
  unprotected on Metal4 to TopMetal2 by the stricter rule. Sign-off's
  antenna check and the kit's deck pass them, and they are not repaired.
- The kit's extra DRC rules passed on run 13's GDS (`make extra-drc`); their
  run on run 14's GDS had not finished when this state was recorded.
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
| `make extra-drc` | The kit's DRC deck with its extra rules, on the routed GDS (about an hour) |
| `make strict-antenna` | The kit's antenna deck with the stricter diode rule, on the routed GDS (`CHECK_GDS` for another), judged by `scripts/strict_antenna.py`. Not part of `make signoff` |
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
