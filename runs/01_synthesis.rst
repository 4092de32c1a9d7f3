Run 1: first synthesis of the whole RTL
=======================================

The first synthesis read every file that design.json lists, with ``TAPS`` at
its default of 13, and mapped the flattened design to the slow Liberty.
It took 85 s on one thread, about half of it in ABC. The cell count by unit
comes from a quick hierarchical mapping in the same run
(``build/flow/synth/units.rpt``):

====================  ======  ===========
Unit                  Cells   Area (um2)
====================  ======  ===========
``rrc_filter``        10,873  134,000
``sync_correlator``   6,933   92,100
``farrow_interp``     5,307   58,800
``carrier_loop``      4,624   49,400
``capture_ctrl``      3,213   55,900
``timing_loop``       3,052   34,600
``ring_regs``         1,514   22,200
``capture_buffer``    971     15,000
``config_cdc``        752     33,800
``iq_slice``          361     5,420
``ring_node``         321     7,140
``raw_bus_pipe``      258     12,600
whole design          38,244  522,000
====================  ======  ===========

The flat netlist had 40,092 cells and 533,950 um2, of which 4,107 were
flip-flops (sg13g2_dfrbpq_1, 201,197 um2). The plan's estimate is 28,700
cells with 3,400 flip-flops, so the design is 40% over the estimate in cells
and 21% over in registers. No latch was inferred.

::

   Chip area for module '\elblag_trig': 533949.683400
     of which used for sequential elements: 201197.001600 (37.68%)

Decisions
---------

ABC maps with a delay-oriented script of its own (``flow/synth.abc``:
``dch``, ``map``, then gate sizing) and inserts no buffers, since the
closing notes report slow logic from the default script on this kit and a
buffer for nearly every gate from scripts that buffer. The placer's repair
handles fanout instead. Registers are named after their output wires before
``dfflibmap``, so that equivalence can match them, and the synchronizer
instances are listed in ``build/flow/synth/synchronizers.txt`` for the scan
stitching.

Within the allowed 11 to 15 taps, 11 gives the count nearest 32,000, so
``TAPS`` was set to 11 after this run. With it the flat netlist has 38,763
cells, 515,449 um2 and 3,997 flip-flops (run 4). At either size the cell
count is well above the plan's 32,000. The design is neither padded nor cut:
the specification's planned size is corrected to about 38,800 cells, and the
floorplan absorbs it (run 3).
