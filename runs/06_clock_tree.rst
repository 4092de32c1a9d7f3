Run 6: clock trees and the SRAM input hold
==========================================

The clock tree stage (``flow/cts.tcl``) builds the trees of ``clk`` and
``ring_clk`` on run 4's placed database, reads the functional constraints
again so that the port budgets count from the mean arrival of the built
tree, and repairs slew, setup and hold at the slow (1.08 V, 125 C) and fast
(1.32 V, -40 C) corners with the SRAM's own view at each. Figures come from
placement parasitics.

Tree
----

The tree builder runs with clusters of at most 8 sinks, 60 um across, and a
buffer every 100 um on the upper levels, from sg13g2_buf_4, _8 and _16. The
flags are given in full in the command, because the Liberty's fanout limit
of 8 also binds the clock nets at sign-off. The stage then walks every
clock net from both clock ports through buffers and the 19 clock gates and
stops if any drives more than 8 pins. None does.

::

   [INFO CTS-0011]  Clock net "clk" for macros has 17 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 807 sinks.
   [INFO CTS-0010]  Clock net "u_trigger_path.u_filter.advance_clk" has 592 sinks.
   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 32 delay buffers

The tree builder takes the clock gates' clock pins as macro sinks, builds a
tree to them and one below each gate, and balances the ungated registers
against them with delay buffers. The registers of ``clk`` are reached between
2.59 and 3.60 ns at the slow corner (mean 2.91 ns, 90% within 2.72 to
3.19 ns) and between 1.40 and 2.00 ns at the fast corner. ``ring_clk``
reaches its registers between 1.55 and 2.00 ns (slow). A trial with a buffer
every 250 um lowered the mean to 2.60 ns but widened the spread to 2.17 to
3.32 ns, so the flow keeps 100 um.

The first version of the stage timed the tree before legalizing its buffers.
Legalization then moved cells by up to 467 um and undid the hold repair
(hold -0.670 ns after repair against 0.050 ns before it). The stage now
legalizes right after the tree, repairs, legalizes again and repairs once
more what the second legalization moved.

SRAM input hold
---------------

The SRAM's Liberty asks for up to 0.99 ns of hold on its inputs at the slow
corner and 0.45 ns at the fast corner, against register clock-to-output times
of about 0.3 and 0.2 ns. Both plans were run through the same stage on the
same placed database:

- Early clock: the 24 SRAM clock pins are taken off the net before the tree
  is built, and hung after it on a tree of their own, a sg13g2_buf_16 beside
  the register tree's root buffer and one sg13g2_buf_16 for each SRAM row at
  the middle of its six clock pins.
- Delay cells: the SRAMs stay in the register tree, and hold repair puts
  delay cells on their timed inputs.

==========================================  ==============  ==============
                                            Early clock     Delay cells
==========================================  ==============  ==============
SRAM clock ahead of its launching register
at slow / fast (ns)                         0.8 / 0.07       0 (balanced)
SRAM input hold after the tree, slow (ns)   +0.320          -0.901
SRAM input hold after the tree, fast (ns)   -0.246          -0.617
Cells added by hold repair                  756             1,013
Cells added by all repair in the stage      776             1,032
Setup slack after the stage, slow (ns)      +0.067          +0.066
Hold slack after the stage, slow / fast     0.119 / 0.024   0.056 / 0.037
Cell and SRAM area (um2)                    1,866,091       1,873,482
==========================================  ==============  ==============

The early clock puts the SRAMs about 0.8 ns ahead at the slow corner but only
0.07 ns at the fast corner. Its tree is two long wires (about 1 mm to the
rows and 0.7 mm along each row), whose delay does not shrink with the cell
corner, while the register tree's 8 to 10 buffer stages do. The fast corner
still needs delay cells, so the early clock saves 256 cells (0.4% of the
area), for a hand-built tree whose slew and skew the tree builder does not
control and whose lead over the registers moves with the routing of two
long nets.

The flow uses delay cells (``sram_clock_plan delay`` in
``flow/settings/cts.tcl``): the SRAM clock pins stay in the balanced tree,
and hold repair fixes their inputs at both corners with the cells that track
the data path's own corner. The early plan stays selectable in the same
setting.

Result
------

::

   cts: tree slow setup -0.124 ns, tns -1.375 ns, hold -0.901 ns, SRAM input hold -0.901 ns
   cts: tree fast setup 1.661 ns, tns 0.000 ns, hold -0.617 ns, SRAM input hold -0.617 ns
   cts: hold repair added 1013 cells
   cts: final slow setup 0.066 ns, tns 0.000 ns, hold 0.056 ns, SRAM input hold 0.056 ns
   cts: final fast setup 1.737 ns, tns 0.000 ns, hold 0.037 ns, SRAM input hold 0.057 ns

The stage took 199 s on 8 threads. The slew of ``g_bank[6]`` ``A_DIN[17]``
that placement left at 0.66 ns is repaired here, and no slew, capacitance or
fanout limit is broken after the stage.

Not checked here
----------------

The figures rest on placement parasitics, in which each net runs straight.
A net that crosses an SRAM row cannot do so on Metal1 to Metal4, and about
100 of the 1,260 clock nets join cells on the two sides of a row. Their
real length is first seen at global routing (run 7).
