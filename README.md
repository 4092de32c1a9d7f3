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

![Routed layout, run 9](runs/img/routed.png)

## Status

The block is **not signed off**. The RTL, the testbench, the flow to GDS and
the hand-off views are in place at full size, and the whole sign-off command
has run twice on the routed design (runs 8 and 9 in `runs/`). DRC, LVS,
routing, antennas, the grid and IR drop, placement, crossings and
equivalence pass. Setup and hold in some modes and corners, clock pin slew,
slew and capacitance on nets that cross the centre SRAM rows, and port
buffers are still missing, and each miss stands in `signoff/pending` with its
figure and cause. Most of them come from one cause, described in run 9: the
placer puts connected cells on both sides of the centre SRAM rows, and the
router takes those nets round the rows. The RTL is not frozen yet, and the
two ECO revisions exist as patches and a sizing run, not yet as routed
databases.

The sign-off command `signoff` is the project's sign-off: only its verdict
SIGNOFF PASS signs the block off. The project's own scripts in `scripts/`
cover only what it does not measure (scan shift through every chain, a
four-state simulation, clock tree skew and insertion delay, outline and chain
targets).

## Targets and results

Figures come from the runs named in the last column, recorded in
`runs/README.rst`. Runs 6 to 9 were made with flow scripts that were not yet
committed, on top of commit 8fa7256; the scripts as run are in commits
c1ffe2e and d3cbb9c. The bench, coverage and mutant figures come from a CI
run on commit c1ffe2e.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock, slow corner, setup | 7.142 ns (140 MHz), WNS >= 0 | -1.181 ns, 9 endpoints (routed) | 9 |
| Placed timing before the tree | WNS no worse than -0.36 ns | -0.045 ns | 4 |
| Hold, fast corner, func | >= 0 | -0.005 ns, 1 endpoint | 9 |
| Hold, shift mode | >= 0 | -0.174 ns at fast, 101 endpoints | 9 |
| ECO 1 stage slack in the base | >= 2.5 ns | 3.59 ns placed, 5.0 ns at synthesis | 4, ECO 1 sizing |
| Throughput | 1000 samples per kcycle | 1000 | bench, workload run |
| Carrier loop, new phase | within 9 cycles | 7 cycles | trigger path specification |
| Timing loop, new interval | within 12 cycles | 8 cycles | trigger path specification |
| Cells | about 32,000 (planned, corrected to about 38,800) | 38,763 after synthesis at TAPS 11 | 1, 4 |
| Utilization | 45% | 45.1% by the plan's formula, 44.8% at sign-off | 3, 8 |
| Outline | 2:1, long edges north and south | 2,952 x 1,476 um die | 3 |
| Static IR drop | at most 3% per rail | 0.27% at 70.3 mW | 8 |
| DRC, LVS | clean | clean (main and extra rules in run 8) | 8, 9 |
| Scan | 8 balanced chains | 8 chains, 500 x 5 and 499 x 3 | 4 |
| Coverage | 90% of lines and branches | 98.5% lines, 97.2% branches | CI |
| Mutants | 26 of 30, 14 of 20 in control | passed, 5 survivors listed in `tb/README.rst` | CI |

## Using the repository

You need the tools installed on this machine: `signoff` (the project's
sign-off command), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator,
Icarus Verilog, SymbiYosys, KLayout, Python 3 with NumPy, and the ihp-sg13g2
kit under `$PDK_ROOT`. `.ci/run` installs the Debian packages the project
uses and stops if one of the others is missing.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench and mutant checks, the trigger path unit test, the bank-read proof, the flow through global placement with its checks, sign-off's early run on the placed database, and the floorplan and scan target check |
| `make detail` | Synthesis, floorplan, scan, grid, global and detailed placement |
| `make finish` | The flow on to the routed, filled database and the GDS |
| `make views` | Hand-off views in `build/views/elblag_trig/` |
| `make signoff` | Every stage from a clean checkout, then the sign-off command and the project's own sign-off scripts |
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
