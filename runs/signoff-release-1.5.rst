Sign-off of release 1.5
=======================

Release 1.5 is commit c019661. It adds to release 1.4 the document changes of commit c5582cc, the placement stage's stop
on a single unconstrained endpoint (commit 7ae70a3, *Placement with one unconstrained port*), and the four-state reset
check from an unknown start with the listed miss of A1 and B2 (commits 87211c8, 2f3a3c1 and c019661, *Four-state reset
from an unknown start*). No RTL, constraint or layout script of a released revision changed.

A first run of commit 2f3a3c1, on an earlier machine, passed all 20 steps in 105 min 53 s; its logs went with that
machine, so it is not the record. This record is the run below.

Commit c019661 was cloned into a new folder beside the project's usual one (``/work/rel-1.5``), so that the lock check
compared the locked limits, with an empty build folder (a link to ``/var/cache/glb-build/rel-1.5``), and one command,
``make signoff THREADS=8``, did all the steps below with no step started by hand. It started at 09:50:00 and ended after
2,958 s (49 min 18 s) with every one of its 20 steps passed (exit status 0). CI ran on the same commit in another clean
clone beside its first 15 minutes.

Steps
-----

The run's own summary, in s from its start::

  a0-floorplan   PASS         0     16
  a0-layout      PASS        16    411
  b0-layout      PASS        16    440
  a0-masks       PASS       411    436
  b0-masks       PASS       440    470
  a1-eco         PASS       436    684
  b1-eco         PASS       470    754
  b1-masks       PASS       754    780
  b2-eco         PASS       780   1033
  a1-layers      PASS       684    685
  b2-layers      PASS      1033   1034
  a0-views       PASS       411    848
  b0-views       PASS       440    892
  b1-views       PASS       754   1195
  a1-views       PASS       684    838
  b2-views       PASS      1033   1192
  a1-signoff     PASS       838   2605
  b2-signoff     PASS      1192   2957
  a1-checks      PASS       838   1909
  b2-checks      PASS      1909   2875

Each step took 50 to 70% of the time of the same step in the release run of 1.4, on another machine.

Placement
---------

The placement stages of A0 and B0 ran ``check_setup -verbose`` with the new pattern and passed. Each report
(``4_place_constraints.rpt``) holds only::

  Warning: There are 2 input ports missing set_input_delay.
    core_rst_n
    fabric_rst_n

The two reset ports are timed by their set_max_delay bounds. No endpoint was unconstrained.

Released masks
--------------

::

  digest check PASS: build/glb/final/glb.gds equals masks/release-1.3/glb_a0.digest on all 46 layers
  digest check PASS: build/b0/glb/final/glb.gds equals masks/release-1.3/glb_b0.digest on all 46 layers
  digest check PASS: build/b1/glb/final/glb.gds equals masks/release-1.3/glb_b1.digest on all 46 layers

A0, B0 and B1 rebuilt from this commit are the released masks of release 1.3 on every layer, so the placement change
left every rebuilt layout as it was, and the sign-off of release 1.3 stands for them. They were not signed off again.

Verdicts
--------

::

  a1-signoff: SIGNOFF PASS glb_a1: 31 passed; not applicable: antenna, levels, faults
  b2-signoff: SIGNOFF PASS glb_b2: 31 passed; not applicable: antenna, levels, faults
  PASS  frozen       10 of 10 items passed (A1 and B2)
  PASS  record       20 of 20 items passed (A1), 22 of 22 (B2)

Both ran with ``--release``. Their figures equal the record of ``runs/signoff.csv``, so the table of *Sign-off of release
1.4* holds for this release. The ECO stages again used 18 spares each, left 0 router and 0 DRC violations, proved each
edited netlist equivalent to its synthesis, and saw the same check end ``NOT-EQUIVALENT`` on the base's netlist. Each
mutant run left the one survivor that *Two reset pulses and the stale acknowledge* describes::

  survivor 104 (control): .../a1/rtl/glb_reset_sync.sv:34: '!request' inverted in '!request & acknowledge',
    in the logic of u_resets.u_fabric_rst.pending

and survivor 107, the same mutant, in B2.

Own checks and views checks
---------------------------

::

  a1 own checks PASS: 12 checks
  b2 own checks PASS: 12 checks
  views check PASS: abstract, netlist, 6 models, 7 constraint and parasitic files and pin order agree

The twelve own checks of B2, with their times::

  scan-check             PASS        7 s
  reset-check-known-start PASS        7 s
  reset-check-states     PASS       10 s
  reset-check-unknown-miss PASS        7 s
  reset-crossing-check   PASS        4 s
  reset-reach-check      PASS       92 s
  vt-share               PASS        7 s
  constraints-check      PASS       96 s
  reset-paths-routed     PASS      198 s
  timing-groups          PASS      749 s
  reset-timing           PASS      303 s
  scan-enable            PASS      148 s

A1 ran the same twelve. ``reset-check-unknown-miss`` passes only on the listed failure; on the RTL, synthesized and final
netlists of each of A1 and B2 it read::

  ERROR: tb/reset/glb_reset_tb.sv:116: reset: unknown control output at 4.600 ns: idx_ready res_valid res_error
  RESET FAIL: idx_ready res_valid res_error m_axi_arvalid m_axi_rready unknown to the end of the run at 228.500 ns, 3 errors
  reset-check-unknown-miss PASS: 3 runs failed with every control output unknown, as listed

So A1 and B2 do not meet the four-state reset rule of the requirements from an unknown start; the miss is listed in
``signoff/pending`` (``reset_unknown_start``) and in the README. The views check of each stepping passed in both modes at
SS, FF and TT, after its bad-input cases (a model output 5 ps early, a moved constraint) were seen to fail.

After the run, ``make reset-check`` of B0 and B1 ran in the same folder on their RTL, synthesized and final netlists and
passed from an unknown start, in 11 s and 10 s (*Four-state reset from an unknown start*).

CI
--

``HOME= bash .ci/run`` on a clean clone of c019661 (build folder ``/var/cache/glb-build/ci-head``) passed 13 of 13
checks in 905 s, beside this run, with the placement stage at 51 s and the A1 and B2 reset checks from an unknown start
held to their miss.

What was not run
----------------

A0, B0 and B1 were not signed off again, and their own checks were not run in this run. No layout picture was drawn.
Later commits add this record and change records and the README only.
