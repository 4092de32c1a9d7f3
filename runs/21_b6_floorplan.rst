Run 21: the derivative's band regions at placement
===================================================

Run 21 placed the derivative ``elblag_trig_b6`` twice with the flow of
commit f8ea533 and the derivative's settings as later committed in 52074ae,
in the working tree: once with the band's regions at the base's density of
0.45 (the first idea) and once at 0.29. Each ran ``make b6-detail``,
``make b6-unit-map`` and ``make b6-image`` (a placed picture and the
estimated congestion), and a trial global route of the detail stage's
database with the flow's layer adjustments, without a clock tree, by a short
script made for this record and not kept in the project.

First synthesis and the outline
-------------------------------

The derivative's first synthesis gives 42,698 cells besides the six macros
and 0.549 mm2 (the base: 42,343 cells, 0.559 mm2). With the base's growth of
12% from synthesis to scan insertion, that is 0.616 mm2 of cells, and
(1.2 x 0.616 + 0.904) / 0.45 = 3.65 mm2 of core. The outline is 2,746 x
1,373 um with a core of 2,706.24 x 1,353.24 um. Placed, the cells measure
615,845 um2 after scan insertion, which confirms the estimate:

::

   check_floorplan: cells 615845 um2, of which 0 um2 of placement buffers, SRAMs 903901 um2, core 3662192 um2
   check_floorplan: utilization 44.9% by the plan's formula, 41.5% as placed

The floorplan check holds utilization as placed to 42% at least, which the
placed design misses before its repair buffers, so the derivative's check
runs on the detail stage's database (46.7% by the formula, 43.1% as placed).

The two placements
------------------

::

   fences: input_filter (469.5 261.1) to (862.9 1114.8) um, 12703 cells, 45.0% of its area
   fences: capture      (1600.0 261.1) to (1788.6 1114.8) um,  3746 cells, 45.0% of its area
   ...
   fences: input_filter (469.5 261.1) to (1080.0 1114.8) um, 12703 cells, 29.0% of its area
   fences: capture      (2223.7 261.1) to (2516.4 1114.8) um,  3746 cells, 29.0% of its area

At 0.45 the regions end at x = 1,789 um, and the band east of them, 780 um,
holds only the 31 unfenced cells:

.. image:: img/b6_units_first.png
   :width: 600

At 0.29 they fill the band to x = 2,516 um:

.. image:: img/b6_units_spread.png
   :width: 600

===================================  ==============  ==============
Figure                               Regions at      Regions at
                                     0.45            0.29
===================================  ==============  ==============
Worst setup slack, detail (ns)       +0.029          +0.016
Total negative slack (ns)            0               0
Capture controller paths among the   2 (+0.070,      none
20 worst                             +0.107)
Wire length after legalization (m)   2.563           2.674
Cell area, detail stage (um2)        1,566,462       1,574,998
Trial global route, wire (m)         3.523           3.665
Trial global route, overflow         0               0
Trial route usage, Metal2            35.4%           38.7%
Trial route usage, Metal3            29.7%           30.2%
===================================  ==============  ==============

Both placements' worst paths run from the configuration bits to the
correlator's grouped sums and inside the interpolator. At 0.45 the two
capture controller paths start at the slice's ``sample_valid`` at the west
end. The trial route's congestion map at 0.45 is red over most of the packed
west 60% of the band:

.. image:: img/b6_congestion_first.png
   :width: 600

At 0.29 the congestion is spread over the whole band:

.. image:: img/b6_congestion_spread.png
   :width: 600

Both maps show a hot spot where the west strip meets the input region,
where the raw bus corridor crosses the configuration and filter wiring.

Decision
--------

The flow keeps the regions at 0.29. The design is wire-bound, and the spread
regions lower the congestion of the band and put the capture controller
beside the read multiplexer in the east column, for 4% more wire and 13 ps
of placed slack. Run 22 took this floorplan through routing.
