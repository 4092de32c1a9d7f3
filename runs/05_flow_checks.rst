Run 5: the flow checks on the placed design
===========================================

``make ci-flow`` reads the globally placed database in fresh sessions, one
for each mode's constraints, and fails on a constraint that matches nothing,
an unconstrained or unclocked path, an illegal SRAM or an open supply pin. It
then holds the design to the floorplan and scan targets
(``scripts/check_floorplan.tcl``), shows that check failing on a bad
floorplan, and runs sign-off's early checks.

First run
---------

The first run failed in both checks of the flow:

::

   Warning: There are 10 input ports missing set_input_delay.
     ring_rst_n
     rst_n
     scan_in[0]
   Warning: There are 8 unconstrained endpoints.
     cfg_threshold[2]$_DFF_PN0_/SCD
   FAIL: func: check_setup reports unconstrained or unclocked paths
   FAIL: place15607/VSS is not on a supply net

Causes and fixes
----------------

- Both resets had only their set_max_delay bound, and check_setup wants a
  clock on every input. Each reset now has an input delay of 0 on its own
  clock, which only names the clock, and keeps its bound of one period.
- The scan inputs had no delay in functional mode, where the first register
  of each chain still has a timed scan input. The scan ports now keep the
  capture stream's 3.6 ns in that mode.
- 2,896 cells added after the grid (buffers and resized cells of the
  timing-driven placement, the lockup latches, their tie cells and the scan
  output buffers) had no supply net. The place and detail stages now run
  ``global_connect`` after they add cells.

=============================================  ===========  =========
Check                                          First run    After
=============================================  ===========  =========
Open supply pins                               5,792        0
Inputs without a delay (func)                  10           0
Unconstrained endpoints (func)                 8            0
Constraints that match nothing                 0            0
Illegal SRAMs                                  0            0
=============================================  ===========  =========

A scratch session then showed the other failures: the functional
constraints with an extra ``set_false_path -to [get_ports no_such_port]``, on
a copy of the placed database with one SRAM moved by 100.003 um onto its
neighbour:

::

   FAIL: /tmp/bad_func.sdc: 'get_ports no_such_port' matches nothing
   FAIL: u_capture_buffer.g_bank\[1\].u_sram.u_macro is off the manufacturing grid
   FAIL: u_capture_buffer.g_bank\[1\].u_sram.u_macro overlaps u_capture_buffer.g_bank\[0\].u_sram.u_macro
   FAIL: u_capture_buffer.g_bank\[1\].u_sram.u_macro/VDD!: 38 shapes without a via to the grid

Every Metal4 supply stripe of every SRAM (40 of ``VSS!``, 40 of ``VDD!`` and
32 of ``VDDARRAY!``) lies under a via of the macro grid.

Floorplan check
---------------

On run 4's placed database:

::

   check_floorplan: core 2911.7 x 1455.3 um, aspect 2.00
   check_floorplan: utilization 45.1% by the plan's formula, 42.1% as placed
   check_floorplan: scan chain lengths 500 500 500 500 500 499 499 499, 3997 of 3997 scan flip-flops
   check_floorplan: all targets met

The bad floorplan that ``tests/cases/floorplan_bad.tcl`` writes turns a
north-row SRAM to face the core edge, moves ``pt_in_valid`` to the east edge
and cuts chain 0 from its scan output. The check finds all three:

::

   FAIL: u_capture_buffer.g_bank\[9\].u_sram.u_macro (MX) faces its pins to the core edge
   FAIL: port pt_in_valid is on the east edge, expected south
   FAIL: scan chain 0 reaches 0 elements after pt_out_data\[74\]$_DFF_P_

The chains hold 3,318 main-domain and 679 ring-domain registers. The ring
registers sit inside chains 0 and 1, each of which has two lockup latches,
so every chain starts and ends on a main-domain register, and none ends on a
synchronizer.

Early sign-off
--------------

``make early`` passes lock, constrained and exceptions, and fails sdc:

::

   fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]] gives input_ns
   fail output_delay/shift: m_cap_tdata[0], m_cap_tdata[10], m_cap_tdata[11] and 32 more: no [[timing.port]] gives output_ns

The limits give port budgets only in functional mode and none for the scan
ports. The sign-off configuration needs entries for the scan ports in both
modes and for the functional ports in shift mode, with the budgets that the
SDC uses. With those entries in a scratch configuration the early run gave
SIGNOFF PARTIAL with lock, constrained, exceptions and sdc passed.
