Closure at the fixed outline
============================

The locked limits now hold the die to the frozen outline (``die_area_um2``
between 17,445 and 17,455 um\ :sup:`2`). The floorplan stage used to size
the core from the netlist at 54% utilization and 1.4:1. It now takes the
die (155.358 x 112.320 um), the core (151.038 x 108.000 um) and the margin
(2.160 um) as fixed figures from the settings. Rebuilt from the frozen
netlist, its DEF was the same as before line for line (apart from the
header), and so was every later stage: the closed database of this record
is run 7's, cell for cell. Sign-off reads ``die_area_um2`` 17,450.

The floorplan check holds the settings and the layout to those figures.
It now leaves fillers out of the utilization, so it can also read a final
layout, where it gives 62.28% against the 70% that it allows.

Own checks on a bad input
-------------------------

Every check of our own has a make target that plants one plain fault in a
copy and passes only if the check fails on it with its message. ``make
own-check-faults`` runs them all, and ``make signoff`` runs that target
too. The faults and what the checks said on this build:

=========================== ======================================= =====================================================
Target                      Planted fault                           Message
=========================== ======================================= =====================================================
``scan-shift-fails``        a cut, a swap and an inverter in a      ``scan shift: chain 1 FAIL, 16 of 16 bits wrong for
                            netlist copy, a flop left out of the    1557 shifts inverted`` (and one line for each of the
                            chain list                              other three copies)
``check-clocks-fails``      three HB4xp67 delay cells ahead of      ``clock check clock_delay ss: FAIL, insertion 523.4
                            ``u_ctrl.gain_ki1[1]``'s clock pin      ps (limit 350), skew 268.2 ps (limit 80)``
``loop-latency-fails``      a limit of 100 cycles                   ``loop latency RTL: FAIL, 101 cycles (limit 100)``
``vt-share-fails``          every RVT cell of the final DEF turned  ``vt share: FAIL, SLVT is over 28%`` (86.86%)
                            SLVT
``check-floorplan-fails``   a die 5.4 um wider; a sample macro      ``FAIL outline:frozen (die 160.758 x 112.320 um ...)``
                            turned to face west                     and ``FAIL macro:u_ingest0.u_ram_even.u_macro:
                                                                    orientation (R0, pins west)``
``bench4-fails``            the status queue's count left           ``BENCH FAIL cycle 10: an output is unknown after
                            unreset in a copy of the RTL            reset``
=========================== ======================================= =====================================================

The clock fault's copy has no signal wires, because extraction stops on
the new cells' unrouted pins, so the check times it with placement
estimates. The check's limits and its arrival reading are the same in
both cases.

Surviving mutants
-----------------

Of the four survivors of run 7 in the whole-design draw, one now fails.
The force input of ``u_gate_dec1``'s gate, inverted, survived because
sign-off starts each mutant run from registers that are all ones, where
every gate's enable is already high. A new ``resets`` run that starts from
all zeros catches it at the first SLOPE1 read, and the same fault on lane
0's gate too. The draw now catches 27 of 30 and 17 of 20 in control logic.

The other six survivors (three of the whole-design draw and three of the
control draw) change nothing that a port or a stated rule can see. Each was
run on every testbench run from all-zero and all-ones starts with outputs
equal to the unchanged design's in every cycle. ``tb/README.rst`` gives the
reason for each. In short, the scheduler's grant phase only moves the FFT
gate's busy timer by one cycle, and the interface description now says
that the spectra delay and the FFT's first stream are free and states the
order rule that remains. MISS0's saturation compare needs 65,531 missed
windows, about 8.4 million cycles, which no mutant run can afford (the
``tru_ctrl`` unit bench counts every counter to its ceiling and catches
it). The lane 1 hold count, the stream 0 idle timer and ``awaiting0`` only
keep a gate open longer, and ``xs0_pending`` under reset is overwritten
before it is read. A backdoor preload of MISS0 was not used, because
sign-off does not let the testbench reach inside the block.

Margins
-------

Setup and hold at both corners and in both modes, on the closed database
(sign-off's figures, which are run 7's):

===== ====== ============ ===========
Mode  Corner Setup (ps)   Hold (ps)
===== ====== ============ ===========
func  SS     +48.2        +24.9
func  TT     +164.9       +14.2
func  FF     +217.9       +7.4
shift SS     +7,727.9     +24.9
shift FF     +7,848.1     +7.4
===== ====== ============ ===========

``make timing-paths`` times the same constraints on the flow's own
parasitics, one mode and corner a session, and lists the worst paths. It
agrees within 0.6 ps on hold and FF setup, and reads the worst func path
7.8 ps slower at SS, where the flow's extraction gives its first net 15.0
fF against sign-off's 14.5 fF. The worst five setup paths in func at SS:

==== ========== ====================== ===============================
Rank Slack (ps) Start point            End point
==== ========== ====================== ===============================
1    48.2       ``u_ctrl.gain_ki1[1]`` ``u_loop1.update_integ[17]``
2    49.4       ``u_vector0.round[2]`` ``u_vector0.angle[15]``
3    49.5       ``u_vector0.x[7]``     ``u_vector0.x[18]``
4    50.1       ``u_vector0.y[4]``     ``u_vector0.y[10]``
5    50.5       ``u_vector0.y[4]``     ``u_vector0.y[14]``
==== ========== ====================== ===============================

The worst five setup paths in shift mode at SS run to and from the scan
ports:

==== ========== ============================================== =================================
Rank Slack (ps) Start point                                    End point
==== ========== ============================================== =================================
1    7,727.9    ``scan_in[3]``                                 ``u_xspec1.c_q[17]`` (SI)
2    7,730.7    ``u_dec_fft.u_lane0.u_twiddle2.data_first.``   ``scan_out[5]``
                ``u_product.u_common.product_q[17]``
3    7,733.2    ``u_xspec0.even_store[24][17]``                ``scan_out[6]``
4    7,737.6    ``scan_in[5]``                                 ``u_vector1.y[17]`` (SI)
5    7,744.6    ``scan_in[4]``                                 ``u_rotator.i_minus_q_reg[0]`` (SI)
==== ========== ============================================== =================================

The worst five hold paths at SS, the same in both modes:

==== ========== ======================================= ===========================================
Rank Slack (ps) Start point                             End point
==== ========== ======================================= ===========================================
1    24.9       ``u_xspec0.u_p.u_common.product_q[7]``  ``u_xspec0.u_p.u_common.product_q[6]`` (SI)
2    25.4       ``u_xspec0.u_p.u_imag.product_q[14]``   ``u_xspec0.u_p.u_common.product_q[14]`` (SI)
3    25.6       ``u_xspec0.u_p.u_common.product_q[5]``  ``u_xspec0.u_p.u_imag.product_q[5]`` (SI)
4    25.8       ``u_xspec1.product_beat[3]``            ``u_xspec1.even_store[29][1]`` (SI)
5    26.1       ``u_fft.u_stage1.out_q_reg[1]``         ``u_fft.u_stage1.out_q_reg[2]`` (SI)
==== ========== ======================================= ===========================================

These hold paths are scan hops from one flip-flop's QN to
the next one's SI. At FF the tightest hold paths are the
``cfg_data`` inputs into ``u_ctrl.command`` (7.4 to 7.8 ps), whose budget
has a minimum input delay of 0.

The worst path is stream 1's loop filter, from the integral gain to the
new integrator value, all standard cells. The gain register drives 25
loads and a shared INVx2 another 23, which take 156 of the 820 ps from
clock to data. The capture register sits behind ``u_loop1``'s clock gate,
and skew and derate cost 23 ps net of reconvergence credit, about half the
slack. The next four paths are ``u_vector0``'s CORDIC, 1 to 2 ps behind,
with launch and capture on one leaf buffer, so they are logic only.

If margin were needed, we would first give the gain bits their own
drivers (about 30 to 40 ps on that path) and bound the skew of the loop
filter's gated branch. Either gains only 1 to 2 ps overall while the
CORDIC paths stay, so those would then need a higher repair margin and
faster cells. For hold, the ``cfg_data`` inputs would get hold repair with
a margin at FF.

Not checked here: paths through the SRAMs rest on typical-only views, and
our own script does not time TT.
