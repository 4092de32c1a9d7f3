Run 20: the released chain rebuilt on per-design settings
==========================================================

Cause
-----

The derivative ``elblag_trig_b6`` shares the flow with the base, and the
flow held the base's design name, SRAM master, outline, SRAM rows, pin
places, fences and clock plan in its shared settings. Commit f8ea533 moved
those values into ``flow/designs/elblag_trig.tcl``, which ``FLOW_CONFIG``
names and every stage reads, and made ``flow/floorplan.tcl``,
``flow/fences.tcl`` and ``scripts/check_floorplan.tcl`` take the SRAM
count, the rows and the band from it. The SRAM read exception in
``constraints/func.sdc`` now selects the macros by the pattern
``RM_IHPSG13_2P_*_bm_bist`` in place of the 256x32's name. Every base and
ECO stage hashes these files, so every stage had to run again, and the
released revisions had to come out unchanged.

Run 20 is ``make views eco1-views eco2-views`` on a fresh clone of f8ea533
with an empty build folder, the flow at 8 threads and the ECO stages at 4.
The settings of the base, read in one Tcl session before and after the
change, are equal value for value. The new settings are ``band_rows``,
``pin_middle_y`` (738.0, which snaps to the clock pin's 737.94 um),
``pin_bus_x`` (209.68, which snaps to 209.28 um), ``sram_count``,
``tie_share_distance`` (0) and the SRAM clock buffer plan's cell and
offset, which the base does not use.

The rebuilt databases
---------------------

The reference is the ``make signoff`` of commit b2038dc from an empty build
folder, the clean run of release 1.0 (279 minutes).

==============================  ==============  ==============  =========
File (MD5, first 12 digits)     Release 1.0     Run 20          Result
==============================  ==============  ==============  =========
Base, ``final`` odb             d110b8dc4270    d110b8dc4270    equal
ECO 1, ``final`` odb            cd24ce5be09e    cd24ce5be09e    equal
ECO 2, ``final`` odb            d22c78f750d8    d22c78f750d8    equal
Base GDS                        d72039a75d28    3163642976bd    dates
ECO 1 GDS                       717611a3a36c    28fef62596c8    dates
ECO 2 GDS                       6e2001b7309a    475f7babf071    dates
==============================  ==============  ==============  =========

The final netlists are written from the final databases, so they follow
them. Run 20's are a705381ac5a2 (base), b3ca9965f292 (ECO 1) and
0e01edf4a07d (ECO 2), and its synthesized netlists a54004b91691,
0c7d864a7f05 and ac80b1773d75. Release 1.0's netlists have no recorded MD5.

The GDS files differ because the stream-out wrote the date and time of the
run into the library header and every structure header (2026-12-22
17:39:29 in run 20's base). Release 1.0's GDS files are not kept here, so
they were not compared record by record. The finish stage of f8ea533 is
release 1.0's, and its input database is byte-equal. Commit 6cd2b48 then
made the stream-out write no time, so that one database gives the same
bytes on every run, and release 1.1's GDS MD5s are those of that stream-out.

The whole chain took 92 minutes on this machine, with the derivative's
placement and clock tree runs beside it:

================  ========
Stage             Time (s)
================  ========
synth             60
place             62
detail            168
global_route      211
route             1,288
postroute         900
pin_repair        258
finish            103
ECO 1 eco         433
ECO 2 eco         631
================  ========

The base's SRAM clock pins
--------------------------

The clock tree script now holds every clock pin, SRAM pins included, to
150 ps at the typical corner (commit ef9cdec). On run 20's base, with its
hand-off parasitics, it fails:

::

   clock_tree: typ    SRAM pins    329.9  u_capture_buffer.g_bank[6].u_sram.u_macro/B_CLK
   clock_tree: clock pin u_capture_buffer.g_bank[3].u_sram.u_macro/A_CLK has a 180.5 ps edge at the typical corner, over 150 ps
   clock_tree: clock pin u_capture_buffer.g_bank[6].u_sram.u_macro/B_CLK has a 329.9 ps edge at the typical corner, over 150 ps
   clock_tree: clock pin u_capture_buffer.g_bank[8].u_sram.u_macro/B_CLK has a 165.2 ps edge at the typical corner, over 150 ps
   FAIL clock_tree

With the row ``sram_clock_pin_edges`` of ``tb/pending`` it reports the
three pins as open:

::

   OPEN clock_tree: 3 clock pins over the bound, listed open as sram_clock_pin_edges in tb/pending

``make test-clock-tree-bound`` repeats the first form on the base and
passes only if it fails on bank 6's ``B_CLK``. The register figures are
run 18's: ``clk`` skew 0.578 ns and mean 3.051 ns at the slow corner, and a
slowest register clock edge of 67.7 ps at the typical corner.

The depth of the base's tree
----------------------------

A trace of the clock path to the earliest and the latest register of the
clock stage's database (placement estimates, slow corner, no derates):

::

   earliest u_trigger_path.u_filter.g_rail[1].product[102]$_DFF_PN0_/CLK 3.037
     wire9079 (780, 892) 0.215, clkbuf_0_clk (1475, 892) 0.543,
     clkbuf_1_0_0..4_clk (1437 to 800, 892 to 929) 0.724 to 1.207,
     clkbuf_2_0_0..1, clkbuf_3_0_0..2, clkbuf_4_1_0 (384, 555) 1.976,
     u_trigger_path.u_filter.u_advance_gate (240, 740) 2.115, five levels below it
   latest u_config_cdc.status_transfer[30]$_DFF_P_/CLK 3.450
     the same top to clkbuf_3_0_2_clk 1.851, delaybuf_128..130 and
     delaybuf_126..127 1.969 to 2.542, the status transfer gate 2.703,
     its root, clock_split_1_1 (the stage's split) 3.095, a leaf 3.293

The base's tree holds 143 of the builder's delay buffers. The path to bank
6's ``B_CLK`` ends on a chain of eight (``delaybuf_97`` to ``_104``), whose
last buffer stands at (1222, 582), 700 um from the macro's pins. The
implementation plan, section Clock trees, draws the cause of the depth from
this trace.

What was not run
----------------

The sign-off command, the project's checks and the views check did not run
on run 20's build. Run 23 ran them on the chain with the later commits.
