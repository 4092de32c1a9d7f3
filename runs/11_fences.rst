Run 11: per-bank write ports, mapping by unit and placement fences
==================================================================

Run 9 left two causes behind most of its misses: one register drove the
write data of all twelve SRAMs, and the placer put connected cells on both
sides of the centre SRAM rows, whose nets the router takes round the rows.
This run tried the fixes up to global routing, on 4 threads unless stated,
on commit 1d0747b (the RTL with a write port register in each SRAM wrapper)
and the flow scripts of commit 0b47caa as they were built up. Every variant
has the input port buffers of the detail stage.

Mapping by unit
---------------

The fences select cells by instance path. Mapped flat, only the registers
keep their paths; ABC's cells are numbered. Synthesis therefore maps each
unit on its own and flattens at the end:

==========================  ===========  ============  ===========
Netlist                     Cells        Area (um2)    Flip-flops
==========================  ===========  ============  ===========
Flat mapping                39,008       535,699       4,437
Mapping by unit             42,442       558,312       4,444
==========================  ===========  ============  ===========

Mapping by unit costs 8.8% more cells and 4.2% more area; nothing is merged
across units.

Variants
--------

Worst setup slack and TNS at the slow corner (ns), on placement parasitics
for the place and detail stages:

===  ===============================================  =================  =================
     Variant                                          Place              Detail
===  ===============================================  =================  =================
a    Flat mapping, no fences                          -0.591 / -2.89     -0.182 / -0.31
b    By unit, fences, ``config_cdc`` all in the west  -0.888 / -24.38    -0.563 / -11.28
c    As b, configuration bits with their consumers    -1.154 / -28.28    -0.420 / -7.71
d    As c, correlator moved to band A                 -7.444 / -147.6    -2.707 / -47.8
e    As c, target density 0.70                        -0.354 / -6.47     -0.513 / -9.06
f    As c, band B split between loops and correlator  -29.28 / -10,795   stopped
g    As c, placement's 9,783 buffers removed first    --                 -0.818 / -9.48
h    As c, two more repair rounds after legalizing    --                 -0.050 / -0.69
===  ===============================================  =================  =================

Variant c ran on 6 and on 4 threads with the same figures. In b the worst
path ran from ``config_active[155]`` in the west strip to the correlator's
``imag_group[39]``, 535 um away, so c fences the configuration bits by
their consumers. In c the worst paths are inside the interpolator
(``mu_delayed`` to ``y_i``), whose cells spread 850 um along band B among
the timing and carrier loops: with the placer's padding, band B is 50% full.
In d the loops' stages ended 1.4 mm apart and the tree stage failed to
legalize a delay buffer that it had put over the centre rows (DPL-0036), so
the vertical bound of detailed placement is now 200 um. Variant f missed
by 29 ns at placement and was stopped there; its cause was not looked into.

The detail stage of c reached -0.033 ns before legalization, and
legalization took it back to -0.420 ns. Repair on the legal places, then
legalization again, gave -0.071 ns, and a third round -0.050 ns (h, a
session on c's database), which the detail stage now does.

Global routing
--------------

Variants a and c went on through the clock tree and global routing:

===================================  ===================  ===================
Slow corner, setup (ns)              a, flat, no fences   c, fences
===================================  ===================  ===================
After the tree and its repair        +0.040               +0.029
Global routes, before repair         -6.222 / -115.3      -0.769 / -43.1
After repair_design                  -1.979 / -68.6       -0.766 / -43.1
After repair_timing                  -0.836 / -4.0        -0.173 / -1.5, not
                                                          legalized
===================================  ===================  ===================

Without fences, the global routes cost 6.2 ns on the nets that run round the
centre rows, and repair_design had 1.2 ns of them to mend. With fences, the
routes cost 0.8 ns and repair_design found almost nothing to do. Both
routed without overflow.

The fenced variant's figure after repair_timing is the repair's own, before
legalization: the incremental global route that follows had spent over an
hour in maze routing when it was stopped, with one thread busy:

::

   #0  grt::Graph2D::getUsageRedV(int, int) const ()
   #2  grt::FastRouteCore::mazeRouteMSMD(...)
   #5  grt::GlobalRouter::updateDirtyRoutes(bool) ()
   #6  grt::GlobalRouter::endIncremental(bool) ()

A full global route of the same design took 141 s, and a second one in the
same session 166 s. The stage now legalizes each repair and routes the
design again in full (commit a7b1641). The fenced variant (c with h) went to
the full flow, run 12.
