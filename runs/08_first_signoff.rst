Run 8: first routed layout and first whole sign-off
====================================================

The first pass ran the clock tree of run 6 and the global routing of run 7
on to detailed routing, fill and GDS, and then through the whole sign-off
command (``signoff run signoff/elblag_trig.toml --out build/signoff/full``).

Detailed routing
----------------

The router ran on 8 threads to 64 iterations at most and converged in 10
minutes, from 10,656 markers after its first iteration to none:

::

   [INFO DRT-0199]   Number of violations = 15.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 2994423 um.
   Total number of vias = 313266.
   [INFO DRT-0267] cpu time = 01:14:33, elapsed time = 00:10:07, memory = 3156.53 (MB)
   [INFO ANT-0002] Found 18 net violations.

Two rounds of antenna repair (fill removed, diodes, fill again, detailed
routing) cleared the 18 and then 2 nets. The stage took 1,743 s. The
finish stage wrote the database, DEF and netlist, and KLayout streamed the
GDS in 11 s with the kit's layer map, cell layouts and SRAM layout. Four
cells of the SRAM's own layout are empty in the kit and are let through by
name.

Sign-off
--------

The run took 81 minutes, 80 of them in DRC with the extra rules.

==============  =======  =====================================================
Check           Result   Figure
==============  =======  =====================================================
drc             pass     0 markers, main and extra rules
lvs             pass     SRAMs as the kit's black boxes
routing         pass     0 router markers, no open or short
antenna         pass
grid, ir        pass     0.27% static drop (3.3 mV) at 70.3 mW
placement       pass     44.8% utilization
crossings       pass     317 crossings, all listed
equiv, rtl      pass     in functional mode
slack           fail     setup -1.888 ns (func, slow), hold -1.400 ns (shift, slow)
clocks          fail     port skew 0.80 ns (at most 0.5), clock slew 472 ps at typ
electrical      fail     80 pins over slew, 45 over capacitance (slow)
coverage        fail     lines 83.8%, branches 83.0% (testbench)
mutants         fail     15 of 30 caught (testbench)
record          error    no row in runs/signoff.csv yet
==============  =======  =====================================================

::

   fail setup/func/slow_1p08V_125C: -1.888 ns (at least 0), u_capture_buffer.settle_select[0]$_DFF_PN0_/Q
        to u_capture_buffer.read_register[16]$_DFF_P_/D; 23 of 8640 endpoints miss, by 10.01 ns in all
   fail hold/shift/slow_1p08V_125C: -1.3999 ns (at least 0), u_config_cdc.config_transfer[19]$_DFF_P_/Q
        to cfg_coef[19]$_DFF_PN0_/D; 242 of 8638 endpoints miss, by 261.2 ns in all
   fail port_skew/func/slow_1p08V_125C/clk: 0.80322 ns (at most 0.5), trig_index[30]$_DFFE_PN0P_/CLK
        at 2.485, mean 3.288; 73 of 373 port registers over
   fail slew/func/slow_1p08V_125C: 80 pins over; worst u_capture_buffer.g_bank[4].u_sram.u_macro/A_ADDR[5]
        2.751 ns (at most 0.5952)

Causes
------

- Slew, capacitance and most setup misses are nets across the centre SRAM
  rows (run 7) that the detailed router took further than the global route.
  The net into ``product[59]`` runs from (863, 911) um to (794, 567) um and
  reaches a slew of 4.2 ns. The repair at global routing never saw these
  lengths.
- The hold misses in shift are the functional paths between the two trees,
  from ``config_transfer`` (ring_clk) to ``config_active`` (clk). The flow
  timed only the functional constraints, in which those paths have no hold
  check, and the ring_clk tree reached its registers 1.6 ns before clk's.
  The D pins stay timed in shift because the scan flip-flop's Liberty does
  not condition them on SCE.
- The port registers are spread by the tree: the routed clk tree reaches
  ``trig_index[30]`` at 2.49 ns against a mean of 3.29 ns. The clock slew
  miss is one leaf net of the ``config_active`` gate that crosses the centre
  rows to reach ``cfg_coef[47]``.
- Coverage and mutants belong to the testbench, which is being completed
  elsewhere.

Fixes, tried in run 9
---------------------

- A stage after detailed routing (``flow/postroute.tcl``) extracts the
  routed wires, repairs slew, capacitance, setup and hold on the extracted
  parasitics, and routes the changed nets again.
- The clock tree stage delays the ring_clk tree by delay cells at its root
  until its mean insertion delay is within 0.1 ns of clk's at the slow
  corner, and a second session of the stage (``flow/cts_shift.tcl``) repairs
  hold with the shift constraints.
- The repair after routing first delays the clock pins of port registers
  that the routed tree reaches more than 0.25 ns ahead of the mean, a leaf
  net at a time.

The first version of the repair after routing timed the design without
parasitics: OpenROAD's extract_parasitics alone does not annotate the timer
("EST-0027 no estimated parasitics. Using wire load models"), so it read
-0.283 ns where the finish stage read -1.255 ns. The stage now writes the
SPEF and reads it back before it times anything.
