ECO 1 sizing
============

Run ``eco-sizing`` synthesized the base, the ECO 1 revision and the ECO 2
revision before the netlist freeze, to size the rounding of ECO 1 against the
base (design review finding DR8) and to count what ECO 2 adds. It was run on
the base at commit 883063e, with the flow scripts and constraints of that
working tree, by ``make eco-sizing``, which calls
``eco/sizing.sh`` after ``make eco1-src eco2-src``. Yosys 0.69+post and
OpenSTA 3.1.0 were used.

What was run
------------

Each revision was synthesized twice with the slow Liberty
(``sg13g2_stdcell_slow_1p08V_125C``). The whole block went through the flow's
own ``flow/synth.tcl``, pointed at a copy of the revision's RTL through
``FLOW_DIR``:

.. code-block:: text

   FLOW_DIR=build/eco_sizing/eco1/flow yosys -q -c flow/synth.tcl

The carrier loop alone went through ``eco/synth_unit.tcl``, which reads the
flow's settings and repeats its mapping steps (``synth -flatten``,
``dfflibmap``, ``abc`` with ``flow/synth.abc`` at 7,142 ps):

.. code-block:: text

   ECO_TOP=carrier_loop ECO_RTL="... clock_gate.sv ... carrier_loop.sv" yosys -c eco/synth_unit.tcl

OpenSTA then timed the 28 inputs of the ``proportional_term`` and
``integral_term`` registers in each netlist (``eco/stage_timing.tcl``). The
block was timed with ``constraints/func.sdc`` (7.142 ns, 0.21 ns setup
uncertainty, 5% late and early derates). The carrier loop alone was timed
with the same clock, uncertainty and 5% late derate, and its configuration
inputs arrive at the clock edge. Clocks are ideal, and no wire load model is
set, so every net carries only its pin capacitance. ``eco/cone_cells.py``
counted the logic cells in the fan-in cone of the changed registers.

Results
-------

The stage that forms the terms starts at the product registers and at the
active copy of ``LOOP_GAINS``. In the block its worst path runs from the
carrier Ki shift field through the shifter. In the base it arrives at
1.692 ns:

.. code-block:: text

   Startpoint: cfg_loop_gains[28]$_DFF_PN0_
   Endpoint: u_trigger_path.u_carrier.integral_term[0]$_DFF_PN0_
       12    0.054    0.351    0.492    0.492 ^ cfg_loop_gains[28]$_DFF_PN0_/Q (sg13g2_dfrbpq_1)
                                        1.692   data arrival time
                                        5.024   slack (MET)

With ECO 1 the same start point reaches ``integral_term[12]`` through the
shifter and the increment's carry chain, 20 cells, at 3.820 ns:

.. code-block:: text

   Endpoint: u_trigger_path.u_carrier.integral_term[12]$_DFF_PN0_
        1    0.002    0.067    0.180    3.820 v _55081_/X (sg13g2_xor2_1)
                                        2.905   slack (MET)

.. list-table:: ECO 1, run ``eco-sizing``
   :header-rows: 1
   :widths: 52 16 16 16

   * - Figure
     - Base
     - ECO 1
     - Change
   * - Stage slack in the block (ns)
     - 5.024
     - 2.905
     - -2.119
   * - Stage slack in the carrier loop alone (ns)
     - 5.674
     - 3.666
     - -2.008
   * - Logic cells in the cone of the 28 term registers
     - 194
     - 267
     - +73
   * - Carrier loop cells, hierarchical count of the flow
     - 4,624
     - 4,691
     - +67
   * - Carrier loop cells, alone and flat
     - 5,432
     - 5,520
     - +88
   * - Block cells, flat
     - 38,775
     - 38,775
     - 0
   * - Block flip-flops
     - 3,997
     - 3,997
     - 0

The rounding adds about 70 cells and takes 2.1 ns of the stage's slack. The
base keeps 5.024 ns on that stage, so it meets the reserve of at least 2.5 ns,
and 2.905 ns remain after ECO 1. The flat block count does not move because
ABC maps the whole block again and its choices elsewhere vary by a few
hundred cells. The cone count is the figure to use.

A copy of the whole fan-in cone of the term registers from the ECO 1
netlist would place 267 cells, which is over the 150 that an ECO may add or
move. The ECO 1 script must therefore keep the base shifter, whose outputs are
the nets on the term registers' D pins, and insert only the round-bit
selection and the increment behind it (the 73 cells above).

.. list-table:: ECO 2, run ``eco-sizing``
   :header-rows: 1
   :widths: 52 16 16 16

   * - Figure
     - ECO 1
     - ECO 2
     - Change
   * - Block flip-flops
     - 3,997
     - 4,000
     - +3
   * - Logic cells for the overrun flag behind the kept nets
     - 0
     - 3
     - +3
   * - Top module cells, hierarchical count (flag flip-flop included)
     - 12
     - 16
     - +4
   * - Logic cells in the cone of ``read_snapshot[2]`` (``STATUS`` read)
     - 58
     - 61
     - +3
   * - Block cells, flat
     - 38,775
     - 39,108
     - +333

The three new flip-flops are ``overrun_flag`` on ``clk``,
``u_config_cdc.status_transfer[66]`` on the status transfer gate's clock and
``ring_status[66]`` on the status copy gate's clock. The base netlist had
neither transfer bit, because bit 66 was constant there. ECO 2 therefore adds
about nine cells. The flat block count again varies with ABC's mapping.

The endpoint check in ``eco/stage_timing.tcl`` was seen to fail during set-up,
when its name pattern also matched the timing loop's terms and found 68
register inputs instead of 28.

Not checked
-----------

- No placement, wires or extracted parasitics. The slack figures are
  synthesis estimates, and the base reserve must be confirmed on the placed
  and routed database.
- Ideal clocks, so no clock skew or latency. Hold and the fast corner were not
  timed.
- The netlists have no scan flip-flops. Scan replacement changes the
  registers' clock-to-output and setup times.
- The shift field's register drives 12 to 18 pins without buffers, which
  placement repairs.
- The ECO scripts themselves were not run, so the cells that they add or move
  on the routed database are not measured yet.
