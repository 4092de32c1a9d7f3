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

![Routed layout, run 12](runs/img/routed.png)

## Status

The block is **not signed off**. The RTL is frozen (below). `make signoff`
rebuilt the frozen design from a clean checkout of commit a7b1641 to the GDS
and the views, ran the whole sign-off command in both modes at every corner,
and then the project's own scripts (run 12 in `runs/`). The command's
verdict was SIGNOFF FAIL: 25 items passed (among them DRC, LVS, routing,
antennas, IR drop, crossings, equivalence, gate-level simulation, coverage
and mutants); slack, clocks and record failed and electrical was open,
against the pending list of run 9. Every miss of run 12 now stands in
`signoff/pending` with its figure and cause, and a `--only` run of slack,
clocks and electrical with that list gives OPEN on all three. `record` fails
because `runs/signoff.csv` still holds run 9's figures: run 12 was made
without `--record`. Hold passes in every mode and corner; setup misses by
1.944 ns on the write data broadcast into the SRAM write ports, whose gated
clocks arrive 1.67 ns early (run 12). The project's scan shift and
four-state checks passed on run 12. The two ECO revisions exist as patches
and a sizing run, not yet as routed databases.

The sign-off command `signoff` is the project's sign-off: only its verdict
SIGNOFF PASS signs the block off. The project's own scripts in `scripts/`
cover only what it does not measure (scan shift through every chain, a
four-state simulation, clock tree skew and insertion delay, outline and chain
targets).

## RTL freeze

The RTL was frozen at commit 1d0747b, which gave each SRAM wrapper its own
write port register (the worst routed path of run 9). `rtl/` has not changed
since. From there on, an RTL change needs a reason from a report, a review
or a failing test, named in its commit. The outline stands at freeze: the
measured cells give 45.8% by the plan's formula (run 11).

## Targets and results

Figures come from the runs named in the last column, recorded in
`runs/README.rst`. Run 12 is `make signoff` on commit a7b1641 from a clean
checkout; the bench, coverage and mutant figures come from CI on commit
0e0fea2.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock, slow corner, setup | 7.142 ns (140 MHz), WNS >= 0 | -1.944 ns, 73 endpoints (routed) | 12 |
| Placed timing before the tree | WNS no worse than -0.36 ns | -0.061 ns | 12 |
| Hold, every mode and corner | >= 0 | +0.004 ns | 12 |
| Port skew | 0.5 ns in func, 1.2 ns in shift | 1.408 ns, 69 of 376 port registers | 12 |
| ECO 1 stage slack in the base | >= 2.5 ns | 3.59 ns placed (run 4, flat netlist), 5.0 ns at synthesis; not measured on run 12 | 4, ECO 1 sizing |
| Throughput | 1000 samples per kcycle | 1000 | bench, workload run |
| Carrier loop, new phase | within 9 cycles | 7 cycles | trigger path specification |
| Timing loop, new interval | within 12 cycles | 8 cycles | trigger path specification |
| Cells | about 32,000 (planned, corrected to about 38,800) | 42,442 after synthesis, mapped by unit (39,008 mapped flat) | 11 |
| Utilization | 45% | 45.8% by the plan's formula, 44.7% as placed, 48.4% routed | 11, 12 |
| Outline | 2:1, long edges north and south | 2,952 x 1,476 um die | 3 |
| Static IR drop | at most 3% per rail | 0.23% on VDD, 0.20% on VSS, at 73.7 mW | 12 |
| DRC, LVS | clean | clean (main rules; extra rules last run in run 8) | 12 |
| Scan | 8 balanced chains | 8 chains, 556 x 4 and 555 x 4 | 12 |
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
| `make unit-map` | A picture of the placed cells coloured by unit (`UNIT_MAP_STAGE=final` for the routed design) |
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
