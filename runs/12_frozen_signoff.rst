Run 12: the frozen RTL with fences, make signoff from a clean checkout
======================================================================

``make signoff`` ran on a fresh clone of commit a7b1641, with an empty build
folder, on 8 threads: the frozen RTL (commit 1d0747b), mapped by unit and
fenced to the plan's regions (run 11), through every stage to the GDS and
the views, then the whole sign-off command with ``signoff/pending`` as it
stood, then the project's own sign-off scripts. CI runs shared the machine
during the detail stage and during the repair on the extracted routes.

Stage by stage
--------------

::

   detail: worst slack max -0.061
   detail: tns max -0.573
   cts: final slow setup 0.044 ns, tns 0.000 ns, hold -0.001 ns, SRAM input hold -0.001 ns
   cts: final fast setup 1.565 ns, tns 0.000 ns, hold 0.036 ns, SRAM input hold 0.044 ns
   cts_shift: hold repair added 612 cells
   global_route: routed slow setup -0.927 ns, tns -61.790 ns, hold -1.853 ns
   global_route: design repair slow setup -0.938 ns, tns -65.360 ns, hold -1.896 ns
   global_route: timing repair slow setup -0.706 ns, tns -16.764 ns, hold -0.550 ns
   route: 2 antenna violations after detailed routing
   route: 0 routing markers
   postroute: extracted slow setup -1.295 ns, tns -13.606 ns, hold -0.221 ns
   postroute: extracted fast setup 1.846 ns, tns 0.000 ns, hold -0.179 ns
   postroute: repair added 376 cells and changed 3193 nets

The placed design meets the target of -0.36 ns before the tree (-0.061 ns).
On the global routes, the worst path after repair was the write address
from ``u_capture_ctrl.write_word`` in the east column to the write port
registers of banks 7 and 10 in band B: a placement buffer (sg13g2_buf_1)
drove 0.517 pF with a 3.2 ns edge, and the bank's gated clock arrived 1.6 ns
before the controller's. The interpolator's ``mu_delayed`` to ``y_i`` paths
followed at -0.47 ns.

Global routing took 2,584 s, most of it in timing repair; detailed routing
3,432 s, of which three rounds of antenna repair with a detailed route each
took about half.

Sign-off
--------

The whole command in both modes, at the slow, typical and fast corners, on
parasitics it extracts itself, with the pending list of run 9:

=====================================  =====================  =====================
Item                                   Run 9                  Run 12
=====================================  =====================  =====================
Setup, func, slow (ns)                 -1.181 (9)             -1.944 (73)
Setup TNS, func, slow (ns)             -3.69                  -45.89
Output setup, func, slow (ns)          met                    -0.127 (1, scan_out[5])
Hold, func, fast (ns)                  -0.005 (1)             met
Hold, shift (ns)                       -0.174 (101)           met
Port skew, clk, slow (ns)              within 0.5             1.408 (69 of 376)
Clock pin slew, typ (ps)               510 (24 pins)          266 (2 pins)
Slew, slow (pins over)                 41                     26
Capacitance, slow (pins over)          25                     45
Ports without a buffer                 106 inputs             153, the outputs
Static IR drop, VDD / VSS              0.27%                  0.23% / 0.20%
=====================================  =====================  =====================

The number of failing endpoints or pins is in parentheses. Antennas,
routing, placement, crossings, equivalence, the grid, IR, power, corners,
parasitics, gate-level simulation, coverage, mutants and the RTL comparison
passed; DRC and LVS are below.

What the fences gained and what they cost
-----------------------------------------

The fences removed the detours round the centre rows: hold now passes in
every mode and corner, including the shift crossings that run 9 missed, and
the clock pin slew fell from 24 pins to 2. Setup got worse. The worst path
now runs from the slice's ``sample_data`` register in the west strip to the
write port registers of the banks in band B:

::

                            4.503    4.503   clock network delay (propagated)
     5    0.144    0.912    0.955    5.458 ^ u_trigger_path.u_slice.sample_data[11]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     3    0.176    0.300    0.670    6.128 ^ place23178/X (sg13g2_buf_4)
     8    0.200    1.263    1.060    7.188 ^ fanout30179/X (sg13g2_buf_1)
     7    0.263    0.434    0.861    8.049 ^ place23177/X (sg13g2_buf_4)
     9    0.210    1.334    1.122    9.171 ^ fanout30170/X (sg13g2_buf_1)
     3    0.223    1.405    1.348   10.519 ^ place23176/X (sg13g2_buf_1)
                   1.412    0.087   10.606 ^ u_capture_buffer.g_bank[10].u_sram.write_data_q[11]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                            2.835    9.977   clock network delay (propagated)

(the flow's own report at the finish stage, -1.426 ns; sign-off reads
-1.944 ns on its max RC). Two faults add up here. The write port registers
sit behind their banks' clock gates, whose branches the tree builder left
1.67 ns shorter than the slice's, and the broadcast of each data bit to 12
banks runs through sg13g2_buf_1 fanout buffers of about 0.2 pF each, which
are also the capacitance misses. The same clock skew puts
``capture_ctrl``'s output registers in the east column up to 1.4 ns after
the mean, which the port skew limit does not allow, and the repair stage only
delays early port registers. The interpolator's ``mu_delayed`` to ``y_i``
paths, inside band B, follow at -0.8 ns.

Next: balance the bank write-gate branches against the rest of the tree
(or clock the write port registers ungated, loading by enable), drive the
write data broadcast from a register per band, advance the late port
registers in the tree, and buffer the outputs as well as the inputs.

Verdict
-------

DRC (the kit's main deck) and LVS passed, with the SRAMs as the kit's black
boxes. With run 9's pending list the command gave:

::

   SIGNOFF FAIL elblag_trig (not signed off): 25 passed; failed: slack, clocks, record; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults

``signoff/pending`` now lists every miss of this run with its figure; a
``--only`` run of slack, clocks and electrical with it gave OPEN on all
three. ``record`` fails because ``runs/signoff.csv`` holds run 9's figures
(setup -1.181 ns, 38,763 cells and others) and this run was made without
``--record``; it stays a miss until a whole run records the new figures.

The project's scripts
---------------------

::

   PASS scan_shift: 8 chains shift the pattern unchanged, lengths as stitched
   PASS four_state: no control output is unknown after reset, through 3573 clk and 508 ring_clk cycles with 2 records
   PASS clock_tree: both trees are built and every register and SRAM clock pin is clocked
   PASS targets: outline, scan chains and cell count within their targets

Skew and insertion delay, rising arrivals without derates (ns):

========  ======  =========  =====  =====  =====  =====
Tree      Corner  Sinks      Min    Mean   Max    Skew
========  ======  =========  =====  =====  =====  =====
clk       slow    registers  2.793  3.813  5.118  2.324
clk       slow    SRAM pins  3.104  3.794  4.672  1.568
clk       fast    registers  1.397  1.977  2.903  1.505
ring_clk  slow    registers  3.497  3.556  3.602  0.105
ring_clk  fast    registers  1.472  1.513  1.548  0.076
========  ======  =========  =====  =====  =====  =====

The 2.3 ns spread of ``clk`` at the registers is the skew behind the setup
and port skew misses above.

The targets script counts 64,432 standard cells at the end (42,572 without
buffers and ties) and a utilization of 48.4% with every cell.

Time
----

The whole target took 12,526 s. Stage times (s): synth 74, floorplan 5,
scan 2, grid 9, place 267, detail 340, cts 434, cts_shift 61, global_route
2,584, route 3,432, extract 22, postroute 3,762, finish 171; the rest went to
the views, the sign-off command (about 1,070 s) and the scripts.
