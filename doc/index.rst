Elblag-TRIG documents
=====================

Elblag-TRIG is the QPSK sync-word trigger and capture buffer of one input
channel, hardened once in IHP SG13G2 at 140 MHz and placed twice on the ASIC.

- `Elblag-TRIG interface specification <interface.html>`_ gives the ports,
  the registers and the behaviour that you verify against.
- `Elblag-TRIG trigger path specification <trigger_path.html>`_ gives the
  arithmetic of every stage from the input slice to the trigger event.
- `Elblag-TRIG implementation plan <plan.html>`_ gives the units, memories,
  clocking, floorplan, budgets and late changes.
- `Elblag-TRIG design review <design_review.html>`_ lists the faults found in
  the plan, their fixes and what covers them.
- `Elblag-TRIG integration notes <integration.html>`_ tell the chip team what
  is delivered and how to connect it.
- `Elblag-TRIG late changes <eco.html>`_ describe the two ECO revisions and
  how their patches are applied.
