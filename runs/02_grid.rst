Run 2: power grid with Metal5 straps over the cell rows
=======================================================

The first grid had Metal1 rails, horizontal Metal5 straps across the whole
core every 75.6 um, vertical TopMetal1 straps, and a macro grid over the
SRAMs. pdngen stopped:

::

   [WARNING PDN-0178] Remaining channel (19.6800, 929.6600) - (2819.5200, 945.2200) on Metal1 for nets: VDD
   [WARNING PDN-0178] Remaining channel (19.6800, 963.6800) - (2819.5200, 979.2400) on Metal1 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

Cause
-----

Metal1 rails and Metal5 straps both run horizontally. Where a Metal5 strap
lies over a rail, the via stack from that rail to TopMetal1 has to pass
through the strap, and pdngen leaves the rail without a connection for the
length of the strap. Centring each strap on a rail of its own net left the
same channels.

Fix
---

The grid of the cell rows joins the Metal1 rails straight to the TopMetal1
straps, as the kit's own grid does, and Metal5 straps stand only over the
SRAMs, where they cross the macros' Metal4 pins (``VDD!``, ``VDDARRAY!``,
``VSS!``) and join TopMetal1. Metal5 in the logic bands stays free for the
long east-west signals, which are the only ones that can also cross a macro
row.

=====================================  ===============  ==============
Grid                                   Before           After
=====================================  ===============  ==============
Metal5 straps                          whole core       SRAMs only
pdngen                                 PDN-0179         clean
Supply pins on a supply net            not reached      all
=====================================  ===============  ==============

The grid stage now checks only that every supply pin is on a supply net.
Whether the pins reach the grid (``check_power_grid``) is checked once the
cells stand on their rows, in the detail stage and in the flow check. Static
IR drop has not been analysed yet.
