=====================================================================
Release 1.3 on the release 1.4 database: runs rx64-r15p, r15 and r16
=====================================================================

Run rx64-r14e built release 1.4 (the cloned-gate clock tree) and then
release 1.3's change on that database, whose sign-off failed electrical
on one ECO net (runs/rx64_r14_signoff.rst, section 5). This record gives
the cause, the fix and the runs that built both levels after it. Every
figure below is on sign-off's extraction unless it says otherwise.

1. Cause
========

The sign-off of the release 1.3 level in rx64-r14e failed on one net::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 7 pins over; worst eco1_24/A3 0.7738 ns (at most 0.75), eco1_26/A 0.7738 ns (at most 0.75)

``eco1_net_22`` is driven by ``eco1_22``, an and2_1, into six loads. Its
worst pin was read at each step of the second pass, which repairs on
sign-off's extraction of the first pass's routed result with a slew margin
of 20% (0.60 ns):

===========================================================  ==========
Step of the second pass (rx64-r14e)                          Slew (ns)
===========================================================  ==========
first pass's extraction, before any repair of the pass       0.581
after the pass's repair (its repair view, ``eco1-slew-rise``)  0.679
sign-off's extraction of the pass's routed result            0.774
===========================================================  ==========

The net was under the margin when the repair judged it. The pass then made
one of its loads, ``eco1_43``, an a32oi_4 in place of an a32oi_1 (masters
read from the pass's input ``eco/placed.odb`` and its output
``eco/repair_slow.odb``), whose B2 pin takes 8 to 9 fF against 2 fF for
the other loads. That raised the net to 0.679 ns, and its new routes raised it by a
further 14%, over the limit. The first pass's
0.581 ns was read in a session of this record's fix (section 2), which
logs the figure before repair_design runs.

2. Fix
======

Commit ca406f8 adds a sizing step to the second pass
(``eco/eco1_repair.tcl``, ``size_plan`` and ``size_apply``). Before
repair_design, on the first pass's extraction alone, each free net whose
worst pin lies over the limit less 25% (0.5625 ns) is given a driver of the
same family whose drive, scaled by its size, brings the slew under that
mark. After repair_design the plan is applied to each driver that the
repair left smaller than planned. Registers and clock cells keep their
masters, as in the rest of the repair, and are only listed. The 25% allows
a rise of 1.33 times on the new routes; in rx64-r14e the rise was 1.112 at
p95. A load that repair_design or the setup repair enlarges after the plan
is not judged again, which is the weakness left.

On rx64-r14e's first-pass extraction, the second pass then logs::

    ECO1 slow before: slew 16, load 0, setup -0.346 ns, hold 0.280 ns
    ECO1 slow sizing plan: 75 drivers of nets over 0.562 ns, 25 nets without a larger cell for their driver ...
    ECO1 slow design: slew 0, load 0, setup -0.320 ns, hold 0.280 ns
    ECO1 slow sizing near the limit: 32 drivers replaced
    ECO1 slow sized: slew 0, load 0, setup -0.210 ns, hold 0.280 ns
    ECO1 slow after: slew 0, load 0, setup 0.281 ns, hold 0.280 ns

``eco1_22`` became an and2_2. The log names the first ten of the 25 nets
without a larger cell: nine are driven by registers (the worst
``row_deadline[4]`` at 0.745 ns, a net that repair_design buffers in the
same pass) and one by an xnor2_4 at 0.570 ns.

3. Run rx64-r15p: the change on rx64-r14e's database
====================================================

``make eco1 ECO1_FLOW=<rx64-r14e>/build/flow FLOW_THREADS=8`` in a clean
clone of ca406f8 (``/var/cache/teak-ct/p15``, CPUs 8 to 14), the stage
that ``make signoff`` runs after the base level. rx64-r15 (section 4)
rebuilt that database byte for byte, so this is the same input.

The slew rise of the second pass, on 637 ECO nets at 0.3 ns or more in the
repair view: median 1.000, p95 1.120, maximum 1.474
(``u_col_writer2/_053_``), and no net over the limit in the result (the
table ``eco1-slew-rise`` writes has no row under "Nets over 0.75 ns").

The sign-off of the level in the stage passed 29 checks, electrical
included, and failed record, whose row was release 1.3's on release
1.2.1::

    FAIL  record       19 of 23 items passed, 0 s
            fail cell_area_um2: 6.7688e+05, recorded as 6.4108e+05 (within 1.28e+04)
            fail power_mw: 107.26, recorded as 96.735 (within 1.93)
            fail timed_endpoints: 53973, recorded as 49111 (within 982)
            fail wire_length_um: 3.5363e+06, recorded as 3.3309e+06 (within 6.66e+04)
    SIGNOFF FAIL teak_ct_eco1 (not signed off): 29 passed; failed: record; not applicable: lock, rebuilt, levels, faults

``signoff run signoff/teak_ct_eco1.toml --record`` on that stage then gave::

    SIGNOFF PASS teak_ct_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record

and its row of runs/signoff.csv was committed (872b1a1): cell area
676,882 um2, power 107.26 mW, setup +0.114 ns at ss, hold +0.018 ns at ff.

The level's own checks (``eco1-checks``), on its final layout and
sign-off's extraction:

=====================  ======================================================================
Check                  Result
=====================  ======================================================================
check-x                PASS
check-gating           PASS, 11,588 of 11,628 flops gated (99.7%)
check-util             PASS, 46.11% at the start, 50.08% placed, 52.34% final
check-crossings        PASS, no unconstrained crossing path
check-scan             PASS, 8 chains, 11,616 of 11,616 scan flops shifted
check-idle-power       PASS, 3.5% (3.10 mW idle against 87.59 mW at load, tt)
check-clocks           FAIL on insertion at ss only: 4.700 ns (clk_root), 4.669 (clk_half),
                       4.500 (clk_quarter) against 3.5 ns; skew 0.472, 0.461, 0.258 and
                       0.492 ns (scan_clk); crossings 0.318 ns; clock pins 0 over 0.5 ns,
                       worst 0.470 ns
=====================  ======================================================================

The clock-effect check (``eco1-clock-effect``) fails as before: 2,181
clock sinks move by more than 10 ps at ss in func (2,026 in shift), the
worst ``u_ingress/payload_count[3]`` by +66.0 ps, and 25 at ff (+27.6 ps);
insertion of clk_root at ss moves from 4.698 to 4.700 ns and scan_clk skew
from 0.487 to 0.492 ns. Against rx64-r14e's level (1,800 sinks at ss, worst
+65.9 ps) the count rose with the 32 sized drivers and their new routes.
That check stays in ``signoff/pending`` as ``eco1_clock_effect``.

4. Run rx64-r15: one make signoff from ca406f8
==============================================

``make signoff RUN=rx64-r15 FLOW_THREADS=8`` in a clean clone of ca406f8
(``/var/cache/teak-ct/r15``, CPUs 0 to 7), started at 00:15 and ended at
about 03:50 UTC.

* Release 1.4 (teak_ct): ``5_route_base.odb`` and ``6_final.odb`` are equal
  byte for byte to rx64-r14e's (md5 15689d77... and 0acb0de9...). The ECO
  stage found nothing to repair (``eco clock effect: PASS``). Sign-off::

      SIGNOFF PASS teak_ct: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

  The own checks gave rx64-r14e's results: six pass, check-clocks misses
  insertion at ss only (4.698 ns).
* Release 1.3 (teak_ct_eco1): the second pass's ``6_final.odb`` is equal
  byte for byte to rx64-r15p's (md5 2de5becd...), and every figure of
  section 3 holds for it. Its sign-off in the run failed only record,
  because the clone's runs/signoff.csv still held release 1.3's row on
  release 1.2.1::

      SIGNOFF FAIL teak_ct_eco1 (not signed off): 29 passed; failed: record; not applicable: lock, rebuilt, levels, faults

  The clock-effect check failed with section 3's figures, and the own
  checks gave section 3's results.
* Views of both levels were written, and the integration notes' tables
  (doc/integration.rst) were generated from the run: release 1.4's bf_clk
  latency 4.236 to 4.685 ns at ss, release 1.3's on it 4.243 to 4.692 ns.

The release runs, in a clean clone of 51018cc with its build linked to
rx64-r15's (``signoff run ... --release``, each with its own ``--out``)::

    SIGNOFF PASS teak_ct: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS teak_ct_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

Release 1.3 on the release 1.4 database is signed off.

5. Run rx64-r16: both levels in one make signoff
================================================

``make signoff RUN=rx64-r16 FLOW_THREADS=8`` in a clean clone of 872b1a1,
which holds release 1.3's new row, started at 02:16 UTC on CPUs 8 to 14.
Both layouts are equal byte for byte to rx64-r15's (``6_final.odb`` md5
0acb0de9... and 2de5becd...), and both sign-offs passed in the run::

    SIGNOFF PASS teak_ct: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS teak_ct_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

The release 1.3 sign-off ended at 05:50 UTC. Its clock-effect check, own
checks, views and tables were still running when this record was written;
on the equal layouts of rx64-r15 they gave section 3's results. No
release run was made on rx64-r16's build; those of section 4 stand for the
same layouts.

6. Failed or not checked
========================

* The release 1.3 level's clock-effect check fails (section 3), pending
  row ``eco1_clock_effect``.
* check-clocks misses insertion at ss on both levels, pending row
  ``clocks``.
* rx64-r15's own make signoff did not pass the release 1.3 level, whose
  record row was written afterwards (rx64-r15p); rx64-r16 then passed both
  levels in one make signoff (section 5).
* The sizing step does not judge again a net whose load the repair later
  enlarges, and does not size registers (section 2).
* Hold at tt on the release 1.3 level is +0.066 ns at sign-off; the ECO's
  hold repair runs at ff only, as before.
