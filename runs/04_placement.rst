Run 4: placement with setup repair
==================================

Global placement runs timing-driven and routability-driven on the
scan-replaced netlist, at a target density of 0.60. The closing notes leave
timing-driven placement off where ORFS inserts scan on this kit. Here the
flip-flops are replaced before the grid and the chains are stitched only
after global placement, and timing-driven placement ran without a fault. It
took 295 s on 8 threads, with 1,419 iterations, a final overflow of 0.100,
and kept 7.7% of cell area from its own repair of the design.

On the first core, repair_design and detailed placement alone left the
carrier loop's rotator paths short:

::

   Startpoint: u_trigger_path.u_interp.mu_delayed[6]$_DFF_PN0_
   Endpoint: u_trigger_path.u_carrier.y_q[1]$_DFF_PN0_
   ...
     -0.501   slack (VIOLATED)

Only 22 endpoints failed, all in ``carrier_loop`` (``scaled_i``,
``scaled_q``, ``y_i``, ``y_q``), behind 36 levels of logic and a fanout tree
of three buffers that repair_design built for the Liberty's fanout limit of
8. ``repair_timing -setup`` on that database brought WNS to -0.019 ns and TNS
to -0.032 ns in 28 s, with no measurable area.

Scan chains
-----------

``scan_replace`` runs before the power grid, since the closing notes report
that it stops the tool on this kit once the grid exists, and it turned all
3,997 flip-flops into sg13g2_sdfrbpq_1. The chains are stitched by the
project's own script (``flow/stitch.tcl``) right after global placement, in
place of ``execute_dft_plan``, which adds no lockup latch. The script orders
the registers of each clock along strips 100 um wide, cuts 8 chains of 499
or 500, puts the 679 ``ring_clk`` registers inside chains 0 and 1 behind a
sg13g2_dllrq_1 lockup latch at each change of clock, and moves any
synchronizer register off a chain end. Each scan output is driven through a
sg13g2_buf_2 in place of the RTL's tie cell.

Fix
---

The detail stage runs ``repair_timing -setup`` after repair_design and
before legalization. On the 2,912 x 1,455 um core:

::

   detail: worst slack max -0.045
   detail: tns max -0.170
   detail: worst slack min -0.456

=====================  ==================  ==================  ==================
                       First core          First core          Second core
                       repair_design       and repair_timing   and repair_timing
=====================  ==================  ==================  ==================
WNS (ns)               -0.501              -0.019              -0.045
TNS (ns)               -8.111              -0.032              -0.170
Failing endpoints      22                  not counted         7
=====================  ==================  ==================  ==================

The middle column comes from a session on the first core's detailed
database, outside the flow.

The target before the clock tree is a WNS no worse than -0.36 ns, which is
met. The worst paths are now a configuration register into the correlator
(``cfg_sync_word[45]`` to ``imag_group[19]``, -0.045 ns), the interpolator
into the carrier loop's rotator (``g_rail[0].t[17]`` to ``scaled_i[3]``,
-0.035 ns) and one product of the RRC filter (-0.001 ns). The 20 worst are
in ``build/flow/detail/paths.rpt``.

Not checked yet
---------------

One SRAM data input (``g_bank[6]`` ``A_DIN[17]``) has a slew of 0.66 ns
against the macro's limit of 0.60 ns after legalization. Hold is -0.456 ns
at the fast corner with ideal clocks, mostly the SRAM inputs' hold
requirement, which the clock tree stage plans for. The stage that ECO 1 will
change has the margin that the plan asks for (2.5 ns): the worst setup slack
into ``proportional_term`` is 3.590 ns and into ``integral_term`` 4.176 ns.
The placer put the trigger path into the two bands and left most of the west
strip empty, unlike the plan's assignment of the filter to that strip.
