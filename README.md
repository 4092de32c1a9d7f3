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

![Routed layout, run 13](runs/img/routed_13.png)

## Status

Neither revision is signed off. Run 13 (`runs/13_closure.rst`) is `make
signoff` on a clone of commit ec14065, which rebuilt the base to the GDS and
the views, ran the sign-off command on it with `--record`, and then the
project's own scripts. The command's verdict on the base was SIGNOFF FAIL,
with 25 items passed, among them DRC, LVS, routing, antennas, IR drop,
crossings, equivalence, gate-level simulation, coverage, mutants and the RTL
comparison. Two misses remain, each in `signoff/pending` with its figure and
cause, and with that list slack and electrical are OPEN and clocks passes:

- Setup misses by 0.612 ns at the slow corner on 23 endpoints, the clock
  gating checks of the SRAM write gates, whose enable crosses the die from
  the capture controller while each gate's clock pin leads its registers.
- Nine SRAM read data outputs are over their 64 fF capacitance limit at the
  slow corner (71.4 fF at worst).

Hold, port skew, clock pin slew, slew, fanout and the port buffers pass in
both modes at every corner, and the project's scan shift, four-state, clock
tree and targets scripts pass on run 13. The ECO revisions are built from
run 13's routed base by `make signoff`; their state is given below.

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
write port register (the worst routed path of run 9). `rtl/` has not changed
since. From there on, an RTL change needs a reason from a report, a review
or a failing test, named in its commit. The outline stands at freeze: the
measured cells give 45.8% by the plan's formula (run 11).

## Targets and results

Figures come from the runs named in the last column, recorded in
`runs/README.rst`. Run 13 is `make signoff` on a clone of commit ec14065.
The bench, coverage and mutant figures are those of run 13's sign-off.

| Target | Specification | Base, measured | Run |
|---|---|---|---|
| Main clock, slow corner, setup | 7.142 ns (140 MHz), WNS >= 0 | -0.612 ns, 23 endpoints (routed) | 13 |
| Placed timing before the tree | WNS no worse than -0.36 ns | +0.031 ns | 13 |
| Hold, every mode and corner | >= 0 | +0.099 ns | 13 |
| Port skew | 0.5 ns in func, 1.2 ns in shift | 0.194 ns | 13 |
| Clock pin slew, typical | 150 ps | 64 ps | 13 |
| clk skew and mean insertion delay, registers | no limit; a few hundred ps as the aim | 0.487 ns, 2.971 ns at slow; 0.371 ns, 1.411 ns at fast | 13 |
| ring_clk skew and mean insertion delay | no limit | 0.162 ns, 3.278 ns at slow; 0.080 ns, 1.394 ns at fast | 13 |
| ECO 1 stage slack in the base | >= 2.5 ns | 3.980 ns routed (flow's extraction, slow, OCV) | 13 |
| Throughput | 1000 samples per kcycle | 1000 | 13, bench |
| Carrier loop, new phase | within 9 cycles | 7 cycles | trigger path specification |
| Timing loop, new interval | within 12 cycles | 8 cycles | trigger path specification |
| Cells | about 32,000 (planned, corrected to about 38,800) | 42,430 after synthesis, mapped by unit; 56,708 routed with buffers and ties | 13 |
| Utilization | 45% | 45.8% by the plan's formula, 42.7% as placed, 47.2% routed | 13 |
| Outline | 2:1, long edges north and south | 2,952 x 1,476 um die | 3 |
| Static IR drop | at most 3% per rail | 0.11%, at 66.5 mW | 13 |
| DRC, LVS | clean | clean, with the kit's extra DRC rules too | 13 |
| Scan | 8 balanced chains | 8 chains, 556 x 4 and 555 x 4 | 13 |
| Coverage | 90% of lines and branches | 98.5% lines, 97.2% branches | 13 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30 (2 equivalent), 20 of 20 in control; 1 survivor, proved equivalent by the project | 13 |

## ECO revisions

`make signoff` applies ECO 1 to run 13's routed base and ECO 2 to ECO 1, each
as a scripted stage on the routed database (`eco/eco.tcl`, `eco/patch.py`,
described in `doc/eco.rst`), then builds each revision's views and runs its
own sign-off configuration (`signoff/elblag_trig_eco1.toml`,
`signoff/elblag_trig_eco2.toml`) with `--record` and the project's scripts.
Run 13 made both on the ECO scripts of commit ec14065. Its `make signoff`
stopped ECO 2's sign-off at once on a make file fault (a variable its
configuration lacks, fixed in 13198ec), so that sign-off was run by hand on
the same clone and database. The ECO scripts changed after ec14065 (the new
register's clock leaf, hold repair of the new nets, its scan link), and
those changes have not yet run end to end. The scan shift, clock tree and
targets scripts pass on both ECO databases, and the views check passes on
the base's and ECO 2's views, with the same LEF and pin order. Neither ECO
revision is signed off, and release 1.0 is not tagged.

| Target | Specification | ECO 1 | ECO 2 | Run |
|---|---|---|---|---|
| Cells added and moved | at most 150 | 96 added, 0 moved | 4 added, 1 removed, 0 moved | 13 |
| ECO 1 stage slack, slow, OCV | >= 0 after the ECO | 1.159 ns (3.980 ns in the base) | 1.159 ns | 13 |
| Setup, slow | WNS >= 0 | -0.612 ns, the base's miss | -0.621 ns, 25 endpoints: the base's miss and the new overrun_flag at -0.506 ns | 13 |
| Hold, every mode and corner | >= 0 | +0.099 ns | +0.099 ns | 13 |
| Sign-off verdict | SIGNOFF PASS | FAIL: slack and electrical, the base's two misses; rtl, equiv, frozen and goals pass | FAIL: slack and electrical; rtl, equiv, frozen, goals, bench and gatesim pass | 13 |

## Open items

- Setup on the SRAM write gates' enables (-0.612 ns in run 13) and the
  capacitance of nine SRAM read data outputs, both in `signoff/pending`. A
  register of the bank select in each wrapper ahead of its gate would take
  the enable's 2.2 mm off the gating check, at the cost of an RTL change and
  a cycle of write latency; a buffer at each read data output, or repair on
  max RC, would cure the capacitance.
- ECO 2's new flag misses setup by 0.506 ns in run 13; the later ECO script
  changes have not been run end to end.
- `ring_clk` is matched to `clk` at the slow corner only; the two means can
  differ by about 0.35 ns at the fast corner.
- The first pass-through stage is gated on `pt_in_valid`, which puts an
  input pin on a clock gate's enable.
- The stricter antenna deck of the kit's closing notes (`make strict-antenna`)
  has not been run on a routed GDS. The kit's extra DRC rules passed on run
  13's GDS (`make extra-drc`).

## Using the repository

You need the tools installed on this machine: `signoff` (the project's
sign-off command), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator,
Icarus Verilog, SymbiYosys, KLayout, Python 3 with NumPy, and the ihp-sg13g2
kit under `$PDK_ROOT`. `.ci/run` installs the Debian packages the project
uses and stops if one of the others is missing.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench, mutant and coverage checks, the trigger path unit test, the bank proofs, the flow through detailed placement with its checks, sign-off's early run on the placed database, the floorplan and scan target checks and their bad inputs, the strict antenna check on its test reports, and the lock, design and bench checks of both ECO configurations |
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
