Run 6: scan chains broken by synthesized clock gates
====================================================

The project's scan shift simulation of run 5's final netlist (``make
scan-shift``) passed chains 0 and 1 and found chains 2 to 7 broken. The
83 clock gates that synthesis adds come with their test enable tied low,
and the scan swap connected only the flops' SE pins to ``scan_en``, so in
shift mode those gates' registers saw no clock. Sign-off does not trace
chains, and the floorplan check counted only the flops' SE pins, so both
passed.

Fix (commit 94e3b2f). The scan swap ties every clock gate's test enable to
``scan_en`` and removes the tie cells left with no load, and the
floorplan check counts the gates (on run 5's layout it now fails: 5 of 88
gates on ``scan_en``). On the new layout all eight chains shift, with
1,556 or 1,557 flip-flops each, six of them inverted.

Sign-off on that layout (run 6, commit 94e3b2f with the bench of commit
87bf28d) gave SIGNOFF PASS: 28 checks passed, 6 not applicable.
