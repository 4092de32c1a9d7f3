Runs
====

Each row is one run of the flow on the whole design at full size, with the
twelve SRAMs. Figures are at the slow corner (1.08 V, 125 C) with 5% derates
and 0.21 ns of setup uncertainty, from placement parasitics and ideal clocks.
Hold is the worst hold slack at the fast corner before any hold repair, so it
is not yet a result. Area is the placed cell area with the SRAMs. The runs
were made on the working tree before its first commit. A record that explains
what a run decided is linked from the first column.

==========================  ========  ===========  ========  ========  ========  ========  =====  ============
Run                         Commit    Stage        WNS (ns)  TNS (ns)  Hold      Overflow  DRC    Area (um2)
==========================  ========  ===========  ========  ========  ========  ========  =====  ============
`1 <01_synthesis.rst>`_     none      synth        --        --        --        --        --     533,950
`2 <02_grid.rst>`_          none      grid         --        --        --        --        --     --
`3 <03_outline.rst>`_       none      detail       -0.501    -8.111    -0.333    0.098     --     1,795,160
`4 <04_placement.rst>`_     none      detail       -0.045    -0.170    -0.456    0.100     --     1,796,849
==========================  ========  ===========  ========  ========  ========  ========  =====  ============

Run 1 gives the cells of synthesis alone, without the SRAMs. Run 2 stopped in
the power grid. No run has been routed, so there is no DRC count yet. The
checks of the flow are recorded in `05_flow_checks.rst <05_flow_checks.rst>`_.

The placed design of run 4:

.. image:: img/placed.png
   :width: 720

Stage times of run 4, rebuilt from a clean build folder with the same
results, on 8 threads (synthesis runs on one):

=========  ========
Stage      Time (s)
=========  ========
synth      102
floorplan  3
scan       2
grid       5
place      282
detail     80
=========  ========

The flow checks of ``make ci-flow`` take about 3 minutes more, and
sign-off's early run about 45 s.
