=====================================================
r11e, r13 and r15: a setup ECO and a clean sign-off
=====================================================

Run r11 met every sign-off check but ``rebuilt`` with setup at +22.5 ps at SS, below r05's
+25.1 ps. Two questions were left: whether detailed routing repeats from equal databases, and how to
win back the setup margin without a new placement.

r11e: SLVT swaps on the routed database
=======================================

The worst setup paths of r11 end on the CPort table's ``working`` registers, from
``u_transport_compare.s2_valid`` and from ``u_reg_port.csr_addr``. They are 12 levels of logic in
LVT and RVT cells, with a few SLVT ones that repair had already chosen::

    u_transport_compare.s2_valid$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)   0.1152    0.3931
    _74896_/Y (AND5x2_ASAP7_75t_L)                                     0.0857    0.4788
    ...
    _75739_/Y (OA222x2_ASAP7_75t_R)                                    0.1118    0.8018
    ...
    u_transport_compare.u_cport_table.working[30]$_DFFE_PP_/D          1.0341   data arrival time
                                                                       0.0225   slack (MET)

SLVT cells were 3.77% of the cells, against the limit of 35%, so the margin can be won by Vt alone.
An SLVT cell of ASAP7 has the same footprint and pins as its LVT and RVT twins, so a swap leaves the
routing as it stands and needs only a new GDS.

The flow now has a setup ECO stage after the clock tree ECO (``flow/setup_eco.tcl``, commit
b24852e, and a12f7bd for the shared swap script). At SS it extracts the routed database, takes
every path under 40 ps, and swaps its launching flip-flop and logic cells to their SLVT twins, in
rounds until a round finds nothing left to swap. Clock gates, lockup latches and HB delay cells keep
their Vt, so that the tree and the hold repair stand. Then, at FF and once for each mode, it makes
the swaps and takes back each one whose cell carries a hold path under 15 ps, the flow's hold
margin. The kept swaps are made on the routed database as read, by the same script as the clock
tree ECO's, since extraction rewrites the wires of its session's database.

The flow's extraction read r11's setup exactly as sign-off did (+22.5 ps), so the stage was judged
on it. On r11's routed database it picked 173 cells, of which 5 were taken back in ``func`` at FF,
where they had brought the worst hold to -0.2 ps. None was taken back in ``shift``::

    eco: round 1, 76 endpoints under 40 ps, 173 cells swapped to SLVT
    eco: round 2, 18 endpoints under 40 ps, 0 cells swapped to SLVT
    worst slack max 31.3
    eco: func round 1, 5 swaps taken back for hold under 15 ps
    eco: shift round 1, 0 swaps taken back for hold under 15 ps
    eco: 168 cells swapped on the routed database

The 18 endpoints left under 40 ps have nothing left to swap. The worst of them is an input path,
``axis_exp_tdata[42]`` to ``u_transport_compare.u_skid.skid_data[42]``, which holds two HB4xp67
delay cells for the port's hold at FF, so its setup and hold margins share one window.

r11's database carried through both ECOs, the final stage and the views at commit b24852e is named
r11e. Sign-off on it ended ``SIGNOFF FAIL shumen_ule (not signed off): 28 passed; failed:
rebuilt``, with rebuilt comparing its models with r11's. Its models and figures were committed
(17fe73a), and rebuilt then passed against its build. Both ECOs run again on the same build gave
databases equal byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - r11
     - r11e
   * - Setup, func, SS / TT / FF (ps)
     - +22.5 / +132.7 / +173.9
     - +31.3 / +134.6 / +173.9
   * - Hold, func, SS / FF (ps)
     - +25.0 / +6.3
     - +25.0 / +6.3
   * - Hold, shift, SS / FF (ps)
     - +25.0 / +6.3
     - +25.0 / +6.3
   * - Setup, shift, SS (ps)
     - +480.9
     - +480.9
   * - Power, SS, workload (mW)
     - 142.16
     - 142.18
   * - SLVT cells swapped by the ECOs
     - 225 (clock tree)
     - 225 (clock tree) and 168 (setup)

r13: detailed routing repeats
=============================

Run r13 was built by ``make signoff THREADS=8`` from a clean checkout of commit 19124d1, whose flow
is r11's, with r11's models and figures committed (``excerpts/r13_repeat.txt``). Every database
equals r11's byte for byte, through detailed routing, the clock tree ECO and the final stage.
Detailed routing took the same passes (9,886, 1,308, 708, 14, 1, 1, then 0 violations), and the
views are equal. The GDS differs only in the dates of its 210 BGNLIB and BGNSTR records: with them
set to zero, the two files are equal.

Sign-off ended ``SIGNOFF PASS shumen_ule: 30 passed``, with frozen, antenna, levels and faults not
applicable and every figure equal to the recorded ones. This is the first clean checkout that
``make signoff`` has taken to ``SIGNOFF PASS`` with no step by hand. Its setup at SS is r11's
+22.5 ps, since commit 19124d1 has no setup ECO.

r14 and r15: the setup ECO from a clean build
=============================================

With r11e's models and figures committed and the setup ECO in the flow, r13's checkout was brought
to commit 7bdbbcb and ``make signoff THREADS=6`` run again in it (r14, ``excerpts/r14_signoff.txt``,
``excerpts/r14_own_checks.txt``). The stages up to detailed routing were kept, since the content of
their inputs had not changed, and the clock tree ECO, the setup ECO, the final stage and the views
ran again. Their databases and views are equal to r11e's byte for byte. Sign-off ended ``SIGNOFF
PASS shumen_ule: 30 passed``, and the own checks passed and failed on each bad input: core_clk
300.5 ps of insertion and 58.9 ps of skew at SS, as before the ECO, and SLVT 4.08% of the cells.

Run r15 was built by ``make signoff THREADS=8`` from a clean checkout of commit 8f12742, the flow
and testbench of r14 (``excerpts/r15_signoff.txt``, ``excerpts/r15_own_checks.txt``). Its databases
through the final stage are equal to r11e's byte for byte.
Detailed routing took r11's passes again, its GDS equals r14's but for the dates in its records, and
its views equal the committed ones. Sign-off ended ``SIGNOFF PASS shumen_ule: 30 passed``, with
frozen, antenna, levels and faults not applicable, rebuilt and record passing against the
committed models and figures. The own checks at the end of ``make signoff`` passed on its layout
and failed on each bad input, with the same tables as r14: the Gray buses within 33.7 ps of skew and
315.1 ps of delay, the lane-skew runs and the workload passing on the final netlist, all 8 chains
shifting their full length, and no control output unknown after reset.

.. list-table::
   :header-rows: 1

   * - Figure
     - r07 (release 1.0)
     - r13
     - r15
   * - Setup, func, SS / TT / FF (ps)
     - +25.2 / +125.9 / +165.1
     - +22.5 / +132.7 / +173.9
     - +31.3 / +134.6 / +173.9
   * - Hold, func, SS / FF (ps)
     - +23.0 / +6.4
     - +25.0 / +6.3
     - +25.0 / +6.3
   * - Hold, shift, SS / FF (ps)
     - +9.7 / +2.5
     - +25.0 / +6.3
     - +25.0 / +6.3
   * - core_clk insertion / skew, SS (ps)
     - 302.1 / 59.7
     - 300.5 / 58.9
     - 300.5 / 58.9
   * - Worst slew, SS / FF (ps)
     - 286.9 / 277.2
     - 304.0 / 307.6
     - 304.0 / 307.6
   * - SLVT share
     - 3.77%
     - 3.77%
     - 4.08%
   * - Power, SS, workload (mW)
     - 142.2
     - 142.16
     - 142.18
   * - Sign-off
     - PASS (release run)
     - PASS
     - PASS
