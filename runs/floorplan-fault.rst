Floorplan check on a bad input
==============================

The floorplan check must fail when a rule breaks. The fault
``tests/cases/check_floorplan/fifo_pins_west.patch`` places the upper FIFO
macro R0, so that its pins face the core's west edge instead of the input
logic. Built through placement in a copy of 35637c8, the check printed::

    FAIL pin-edge               u_intake.u_fifo_high.u_macro faces its pins west onto a logic channel
    check_floorplan: 37 passed, 1 failed

and ``make check-floorplan`` ended with an error. On the clean tree the same
check passes 38 rules on the floorplan and 42 on the placed database. The
sign-off configuration keeps the patch as a fault.
