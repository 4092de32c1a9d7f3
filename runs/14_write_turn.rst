Run 14: the write gates' turn, read data buffers and repair on maximum RC
=========================================================================

Run 14 starts from run 13's two misses, the clock gating checks of the SRAM
write gates (-0.612 ns) and the capacitance of nine SRAM read data outputs
(71.4 fF against 64 fF). It ran in the build folder on 8 threads, stage by
stage, and each stage was redone only where its inputs changed. Every stage
of the closing database has the inputs of commit 4632563. It took three
passes, 14a to 14c below, because the sign-off command found a new miss
after each of the first two.

Causes and fixes
----------------

**Write gates.** A bank's write gate opened on the commit, which is the
pointer comparison (``hold``) of ``capture_ctrl`` and so runs through the
fanout buffers of the write address broadcast (1.85 ns for two buffers) and
then 2.2 mm to the gate, whose clock pin leads its registers by 0.8 ns. The
RTL change of commit a922d75 opens the gate for the bank's turn, a decode of
a second register of the write pointer that drives only the write ports, and
keeps the commit on the write enable register, so the write latency is
unchanged. The write port paths left the worst 20 on the global routes and
at sign-off.

**Read data capacitance.** The detail stage puts an sg13g2_buf_4 beside each
of the 384 SRAM read data outputs, 14 um from its pin on average after
legalization. No capacitance miss is left at sign-off.

**Clock tree fanout.** On the new netlist the tree builder hung 16 leaf
buffers on the root buffer of three compact gated nets (``status_copy_clk``,
``status_transfer_clk`` and a correlator gate copy), and the clock stage
stopped on its fanout check. The stage now halves such a net's loads across
their wider spread until each group has at most 8, each group behind an
sg13g2_buf_8 at its centre.

**Net names.** ``insert_buffer`` numbers a buffer and its net from one
counter, so the read data buffers and their input nets shared 375 names.
The Verilog netlist then declared a wire and an instance of one name, and
sign-off's synthesis runs stopped on it (14a: rtl, structure, crossings,
equiv, gatesim, power and ir). The finish stage, and the scan shift script
on earlier databases, rename those nets.

**Repair on maximum RC.** Sign-off times the slow corner on maximum RC and
the fast corner on minimum RC, the nominal extraction with its capacitance
times 1.12 and 0.88. On the nominal extraction, 14a's repair left the read
multiplexer's select path at +0.216 ns, and sign-off read -0.142 ns
(``settle_select[0]`` to ``read_register[48]``, with an sg13g2_nand2_1 on
175 fF at the end). The postroute stage now scales the extracted SPEF for
each corner and repairs on those.

**SRAM input slew.** Bank 7's ``B_ADDR[2]`` read 0.837 ns of slew at the
slow corner against 0.595 ns in 14a and 0.657 ns in 14b. The repair
estimates its wire as a Steiner tree across the macro, while its route runs
round the macro to the pin edge. The new ``pin_repair`` stage extracts the
repaired routes, times them at both RC corners, puts an sg13g2_buf_4 beside
each SRAM input over 0.40 ns at the slow corner with every other cell
locked, and routes the changed nets again. It buffered bank 5's
``B_ADDR[5]`` and bank 7's ``B_ADDR[0]`` and ``B_ADDR[2]``. Its first try
also buffered bank 6's ``B_CLK``, which belongs to the tree, and was stopped;
the stage now leaves clock pins out.

Stage by stage
--------------

::

   detail: 384 SRAM read data outputs of 12 macros buffered at their pins
   detail: worst slack max 0.026
   cts: split clock net clknet_0_u_config_cdc.status_copy_clk with 16 loads into 2 buffered groups
   cts: final slow setup 0.050 ns, tns 0.000 ns, hold 0.061 ns, SRAM input hold 0.061 ns
   cts: final fast setup 1.962 ns, tns 0.000 ns, hold 0.041 ns, SRAM input hold 0.041 ns
   global_route: timing repair slow setup -0.109 ns, tns -0.639 ns, hold -0.010 ns
   global_route: timing repair fast setup 1.955 ns, tns 0.000 ns, hold -0.108 ns
   route: 0 routing markers
   postroute: extracted slow setup -0.139 ns, tns -0.139 ns, hold -0.001 ns      (14b, maximum RC)
   postroute: repair added 282 cells and changed 1476 nets
   pin_repair: 3 SRAM inputs over 0.400 ns of slew
   pin_repair: 0 routing markers
   finish: slow setup 0.343 ns, tns 0.000 ns, hold 0.114 ns
   finish: fast setup 2.131 ns, tns 0.000 ns, hold 0.062 ns

The finish figures are on the nominal extraction. On the global routes the
worst paths are the correlator's sync word bits into ``imag_group`` and the
interpolator's ``mu_delayed`` to ``y_i``, as in run 13, at -0.109 ns after
repair (run 13: -0.344 ns).

=============  ========  ========
Stage          Run 13    Run 14
=============  ========  ========
place          79        206
detail         261       314
global_route   621       566
route          3,195     3,502
postroute      2,342     2,358
pin_repair     --        680
finish         146       165
=============  ========  ========

Times are in seconds. The place and detail stages of run 14 shared the
machine with the bench, coverage and mutant runs.

Sign-off
--------

The whole command in both modes, at the slow, typical and fast corners, with
``--record`` and an empty pending list, on the database of 14c:

::

   PASS  electrical   19 of 19 items passed, 278 s
   PASS  slack        39 of 39 items passed, 284 s
   PASS  clocks       16 of 16 items passed, 455 s
   PASS  lvs          10 of 10 items passed, 1183 s
   PASS  drc          3 of 3 items passed, 1276 s
   SIGNOFF PASS elblag_trig: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================================  ==============  =============  ==============
Item                                   Run 13          14a            14c
=====================================  ==============  =============  ==============
Setup, func, slow (ns)                 -0.612 (23)     -0.142 (1)     +0.330
Hold, worst mode and corner (ns)       +0.099          --             +0.063
Slew, pins over                        0               1 (0.837 ns)   0
Capacitance, pins over                 9 (71.4 fF)     0              0
Port skew (ns)                         0.194           --             0.143
Clock pin slew, typ (ps)               64              --             67
Static IR drop (%)                     0.11            --             0.11
Power (mW)                             66.5            --             66.3
Cells at the end                       56,708          --             55,267
Utilization, routed                    47.2%           --             46.6%
=====================================  ==============  =============  ==============

The number of failing endpoints or pins is in parentheses; a dash is a
figure that 14a's sign-off did not give, since its synthesis runs stopped
on the net names. 14b missed only the slew of bank 7's ``B_ADDR[2]``
(0.657 ns), and was stopped before DRC, LVS and IR drop to add the input
buffer stage. The worst setup path of 14c is a correlator sync word bit into
``real_group`` (+0.343 ns on the finish stage's nominal extraction). Of the
55,267 cells at the end, 42,557 are neither buffers nor ties.

The project's scripts on 14c:

::

   PASS scan_shift: 8 chains shift the pattern unchanged, lengths as stitched
   PASS four_state: no control output is unknown after reset, through 3573 clk and 508 ring_clk cycles with 2 records
   PASS clock_tree: both trees are built and every register and SRAM clock pin is clocked
   PASS targets: outline, scan chains and cell count within their targets

Skew and insertion delay from the clock tree script, rising arrivals without
derates, on the routed parasitics of the views (ns):

========  ======  =========  =====  =====  =====  =====
Tree      Corner  Sinks      Min    Mean   Max    Skew
========  ======  =========  =====  =====  =====  =====
clk       slow    registers  2.735  2.975  3.284  0.549
clk       slow    SRAM pins  2.991  3.092  3.346  0.355
clk       fast    registers  1.309  1.422  1.598  0.290
clk       fast    SRAM pins  1.389  1.475  1.623  0.233
ring_clk  slow    registers  3.094  3.262  3.336  0.242
ring_clk  fast    registers  1.314  1.398  1.462  0.148
========  ======  =========  =====  =====  =====  =====

The tree has 1,357 buffers and 33 clock gates on ``clk`` and 202 buffers on
``ring_clk``; the largest fanout of any clock net is 8.

.. image:: img/routed_14.png
   :width: 720

Unit map of the final database of 14c (``make unit-map UNIT_MAP_STAGE=final``),
each cell coloured by the unit it belongs to; grey cells are buffers, ties
and the clock tree:

.. image:: img/units_routed_14.png
   :width: 720

Buffers by cause
----------------

``make buffer-causes CAUSES_STAGE=final`` on run 14's final database, read
again after run 17 on the build folder of runs 14 and 15, beside run 13's
table (its run 12 and run 13 columns):

=====================  ======  ======  ======
Cause                  Run 12  Run 13  Run 14
=====================  ======  ======  ======
Port buffers           184     398     398
Fanout repair          984     3,187   3,217
Slew and long wires    871     2,265   720
Setup repair           10,192  191     249
Hold repair            3,655   1,992   1,951
Clock tree             1,442   1,314   1,309
Antenna diodes         392     269     379
Ties                   4,466   4,466   4,466
SRAM read data         --      --      387
Synthesis buffers      --      --      13
Logic                  42,572  42,613  42,557
=====================  ======  ======  ======

::

   causes: logic         42557
   causes: fanout         3217
   causes: hold           1951
   causes: tree           1309
   causes: other           387
   causes: buffers+ties  13089 of 55646 cells

The 387 cells that the script counts as other are the 384 sg13g2_buf_4 at
the SRAM read data outputs, which the detail stage names from one base name,
and the 3 input buffers of the pin repair stage. Between runs 13 and
14 the slew and long wire repair fell from 2,265 to 720 cells while the SRAM
read data outputs gained their 384 buffers; which nets the drop came from
was not traced. The 55,646 cells are
sign-off's placed cell count, and the targets script's 55,267 leaves out the
379 antenna diodes. Run 13 did not count the SRAM read data and synthesis
buffers apart.

Worst paths
-----------

The worst setup path of sign-off's func mode at the slow corner is an input
port path, ``m_cap_tready`` into the capture controller's output data
register, +0.330 ns. Its excerpt from the sign-off timing report, with the
clock tree buffers left out (ns):

::

   Startpoint: m_cap_tready (input port clocked by clk)
   Endpoint: u_capture_ctrl.m_cap_tdata[22]$_DFFE_PN0P_
   ^ u_trigger_path.u_correlator.window_sum[9]$_DFF_PN0_/CLK   3.1730  (reference pin)
                                 3.6000    6.7730 v input external delay
   hold9639/X (sg13g2_dlygate4sd3_1)          0.6190    7.4045
   input4463/X (sg13g2_buf_2)                 0.1282    7.5327
   u_capture_ctrl.m_cap_tready_..._A_N/Y (sg13g2_nand2b_1)   0.2524    7.7851
   u_capture_ctrl.next_available_..._A/Y (sg13g2_nand2_1)    0.1908    7.9759
   fanout5483/X, fanout5482/X, fanout5481/X  0.7832    8.7591
   m_cap_tdata[22] D logic (a21oi, a22oi)     0.2851    9.0442   data arrival
   m_cap_tdata[22]/CLK 9.9366, uncertainty -0.2100, setup -0.3526   9.3741   data required
                                                        0.3299   slack (MET)

The input delay counts from the clock pin of a register at the mean clock
arrival of ``clk``, as the functional constraints count every port budget. The
delay cell at the port (0.619 ns) is the hold repair of the same input at the
fast corner, where its hold budget is 0 ns. The worst hold path at the fast
corner is ``read_enable_q[3]`` into bank 3's read enable, +0.063 ns. Other
path groups at the slow corner: recovery of the capture controller's reset
+1.678 ns, the configuration crossing's path delay +3.951 ns, and
``ring_clk`` +23.163 ns.

What was not run or not met
---------------------------

- The fanout report of the finish stage counts the antenna diodes on 8 nets
  (up to 20 loads on one write data net); sign-off counts them as
  capacitance and not as fanout.
- Bank 6's ``B_CLK`` reads over 0.40 ns of slew at the slow corner on
  maximum RC. Clock pin slew is judged at the typical corner (150 ps), where
  it passes.
- ``make strict-antenna`` on the GDS of 14c: 8 markers, Ant.b on Metal4 to
  TopMetal2 for the two gate areas of bank 8's ``write_data_q[10]``, at
  (2120.9, 898.4) and (2121.1, 896.8) um. Sign-off's antenna check passed.
- The kit's extra DRC rules were started on the GDS of 14c and had not
  finished when this record was written.
- The ECO revisions: ``make signoff`` went on to ECO 1, whose stage stopped
  in the repair of the new cells (ODB-0372 on a dont_touch start net, twice)
  and then counted every start cell as beside a new one through the supply
  nets. With the three fixes to ``eco/eco.tcl``, the fourth try applied the
  patch (96 cells) and its repair (10 cells, 140 start cells beside new
  ones), and routed the 161 changed nets with no routing marker or antenna
  violation. Its finish stage read setup +0.343 ns and hold +0.038 ns on the
  nominal extraction, and the ECO 1 stage slack went from 2.701 ns to
  0.573 ns. Its views and sign-off had not run when this record was
  written, and ECO 2 was not started.
