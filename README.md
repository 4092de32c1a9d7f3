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
once and placed twice on the ASIC. Two ECO revisions are applied to its
routed database: `elblag_trig_eco1` rounds the carrier loop filter's terms to
nearest, and `elblag_trig_eco2` adds the sticky `STATUS.OVERRUN` flag. The
base and `elblag_trig_eco2` are delivered.

<img src="runs/img/routed_14.png" alt="Routed layout of the base, run 14" width="600">

## Targets and results

Every figure below is from run 18 (`runs/18_release.rst`), `make signoff`
on the stage inputs of commit 1b524eb, unless the last column names another
run. Run 18's databases are those of runs 14 and 15 byte for byte: run 17
rebuilt them from an empty build folder, and run 18 ran the repair stages
again with equal results.

| Target | Specification | Base, `elblag_trig` | ECO revision, `elblag_trig_eco2` | Run |
|---|---|---|---|---|
| Main clock setup, slow corner, OCV | 7.142 ns (140 MHz), WNS >= 0 | +0.330 ns | +0.329 ns | 18 |
| Placed timing before the tree | WNS no worse than -0.36 ns | +0.026 ns | as the base | 17 (5108792), whose placement run 18 reused |
| Hold, every mode and corner | >= 0 | +0.063 ns (fast) | +0.063 ns (fast) | 18 |
| Port skew | 0.5 ns in func, 1.2 ns in shift | 0.143 ns | 0.142 ns | 18 |
| Register clock pin slew, typical | 150 ps | 68 ps | 68 ps | 18 |
| SRAM clock pin slew, typical | no limit in the specification | 330 ps (bank 6 `B_CLK`) | 333 ps | 18 |
| `clk` skew and mean insertion delay, registers | no limit; a few hundred ps as the aim | 0.578 ns, 3.051 ns at slow; 0.273 ns, 1.382 ns at fast | 0.578 ns, 3.052 ns at slow; 0.273 ns, 1.382 ns at fast | 18 |
| `ring_clk` skew and mean insertion delay | no limit | 0.241 ns, 3.308 ns at slow; 0.143 ns, 1.380 ns at fast | 0.240 ns, 3.308 ns at slow; 0.143 ns, 1.380 ns at fast | 18 |
| Carrier loop stage slack for ECO 1 | >= 2.5 ns in the base | 2.701 ns (routed, nominal extraction, slow, OCV) | 0.574 ns after the rounding | 18 |
| ECO cells added and moved | at most 150 for each ECO | -- | ECO 1: 106 added, 0 moved; ECO 2: 6 added, 0 moved | 18 |
| Scan | 8 chains, balanced within one flip-flop | 8 chains of 557 | 7 of 557 and one of 558 | 18 |
| Throughput | 1000 samples per kcycle | 1000 | 1000 | 18 (bench) |
| Carrier loop, new phase | within 9 cycles | 7 cycles | 7 cycles | trigger path specification |
| Timing loop, new interval | within 12 cycles | 8 cycles | 8 cycles | trigger path specification |
| Cells | about 32,000 | 42,343 after synthesis; 55,267 routed, 42,557 without buffers and ties | 42,416 after synthesis; 55,377 routed, 42,657 without | 18 |
| Utilization | 45% | 46.6% routed (45.8% by the plan's formula at freeze) | 46.7% routed | 18, 11 (0b47caa) |
| Outline | 2:1, long edges north and south | 2,952 x 1,476 um | the same | 18 |
| Static IR drop | at most 3% per rail | 0.11% at 66.3 mW | 0.11% at 66.3 mW | 18 |
| DRC, LVS | clean | clean; extra rules clean | clean; extra rules clean | 18; extra rules 15 (50d4f26) and 17 (5108792) |
| Coverage | 90% of lines and branches | 98.5% lines, 97.3% branches | 98.5% lines, 97.3% branches | 18 |
| Mutants | 85% caught, 70% in control | 29 of 30, 20 of 20 in control | 29 of 30, 20 of 20 in control | 18 |

## Status

The base, `elblag_trig`, ECO 1, `elblag_trig_eco1`, and ECO 2,
`elblag_trig_eco2`, are signed off: in run 18 the sign-off command gave
SIGNOFF PASS on all three configurations from one `make signoff`, with
`--record` and the `lock` item judged, and every project check passed on
each revision. `signoff/pending` is empty. Release 1.0 is tag `v1.0`, the
commit that records run 18; the stage inputs are those of commit 1b524eb,
and the later commits change only records and documents.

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
  sign-off leaves out, fail on the block alone (`make density-drc`, run 18).
  The chip's fill must cover the block, as the integration notes say.
- The slow and fast SPEF files and Liberty models carry the flow's scaled
  capacitance of the nominal extraction (x1.12 and x0.88), not sign-off's
  own maximum and minimum RC.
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
  against 0.578 ns, so it is not in release 1.0.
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
| `make strict-antenna` | The kit's antenna deck with a stricter diode rule, on the routed GDS, judged by `scripts/strict_antenna.py`; `make eco1-strict-antenna` and `make eco2-strict-antenna` on each ECO revision. Not part of `make signoff` |

Every stage writes a checkpoint under `build/flow/STAGE/` and is redone when
the content of its inputs changes. `build/` may be a link to a cache folder.

`make strict-antenna` writes a stricter copy of the kit's KLayout antenna deck
to `build/strict_antenna/`, runs it on the routed GDS, and fails on any marker
or on a report that is missing or lacks one of the deck's rule categories. In
that copy the metal and via area of a gate's net counts against the limits
for a gate without a diode (Ant.b, Ant.d) until a diffusion joins the net on
that layer or below, so a gate whose driver is joined only on a higher metal,
as can happen at the SRAM pins, is not taken as protected on the lower metals.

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
