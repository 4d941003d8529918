=====================================================
P9: pin access after the ECO repair, before the route
=====================================================

Run P9 asks whether the pins that stop the routed ECO stage with DRT-1231
(run R9) are already without access point before the stage routes. It
ran ``flow/pnr/core_eco.tcl`` with ``SPMV_ECO_PROBE=access`` (the target
``make core-eco-probe``) on run R9's routed databases of both revisions,
with eight threads, in the working checkout of commit 725d6a7 and the
probe branch that this run adds. The stage repairs the routed top and
clears the nets as it does in the flow, then runs the router's pin access
in place of the route and counts the signal pins of standard cells that
have no preferred access point. Neither ``make signoff`` nor CI runs it.

Both revisions repeated run R9's first ECO attempt up to the route::

    A  eco: start setup 0.052 ns slow, hold -0.002 ns fast, 36 slew, 0 capacitance
    A  eco: 97 nets routed again
    A  eco: 422 nets of 259 cells beside the changes routed again
    A  probe: 133920 pins checked, 0 without preferred access point
    B  eco: start setup 0.029 ns slow, hold 0.001 ns fast, 36 slew, 0 capacitance
    B  eco: 236 nets routed again
    B  eco: 1005 nets of 633 cells beside the changes routed again
    B  eco probe: 135075 signal pins of standard cells, 0 without a preferred access point

Finding
-------

Every pin has an access point before the route, among them the five pins
that stopped runs R8 and R9 (``fence_entry[6][2]/SI``,
``lane_elem_data[51]/D``, ``capture_tag[1]/SI``,
``slot_local_data[9][9]/SI``, ``head_kind[6]/SI``). So a pin check before
the route cannot name the pins that stop it, and the stage's wider
clearing would not reach the cause either. The router raises DRT-1231
when it sets up a net in one of its routing windows and none of the
pin's access points lies inside that window; with existing wires loaded,
its first three passes route only the cleared nets but still walk the
whole die, which is why each stop comes after about an hour.

Not run
-------

No ECO route was run in P9, and no change to the ECO stage was tried.
Revision B's line was repeated with the committed probe branch; the
lines of revision A come from the same script before it was moved into
the stage under ``SPMV_ECO_PROBE``.
