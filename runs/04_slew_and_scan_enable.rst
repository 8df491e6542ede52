Runs 4 and 5: slew on the scan enable tree, and rst_n's buffer
==============================================================

Run 4 (commit 45556fd) added 15% slew and capacitance margins to repair
and a buffer on ``rst_n``. Sign-off still failed electrical::

    FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 9 pins over; worst rebuffer2147/A 0.3295 ns (at most 0.32)

The nine pins hang on one net, driven by an INVx1 (``rebuffer1208``) in
the scan enable tree, with eight loads. The flow's own report showed the
same violation (333 ps) after routing, so repair had not missed it by
estimate: it never looked. Every back-end stage reads the func SDC again,
and that SDC holds ``scan_en`` at 0 by case analysis, so the tree's nets
were constant and repair left them alone. ``rst_n``'s buffer did not reach
the final layout either: timing repair removed it as a plain buffer.

Fix. A procedure of the flow reads the SDC and frees ``scan_en`` every
time, and ``rst_n``'s buffer is kept from removal. Run 5 (commit 6b54a58)
passed electrical with 13 of 13 items; the flow's report lists no slew or
capacitance violator.

============ ========== ========== ===============
Run          Setup SS   Hold FF    Slew violators
============ ========== ========== ===============
3            +41.8 ps   +7.8 ps    12 (353 ps)
4            +45.4 ps   +7.7 ps    9 (330 ps)
5            +45.4 ps   +8.0 ps    0
============ ========== ========== ===============

Run 5 failed only mutants (25 of 30 caught, against 26). The surviving
clear decode of OVERRUN1 needed a run in which blocks are dropped; the
pause run now breaks the bus rule on purpose at its end (commit 87bf28d).
