Idle-bank phase on RTL without the counting model
=================================================

The ``conflict`` run counts the gated clock edges of each bank in the testbench's clock-gate model and requires none on
a bank that no lookup or fill reaches. Until commit 5a1f824 the phase printed a skip line whenever no clock gate of a
bank was that model, so an RTL run built with another clock-gate cell passed without counting anything.

Cause
-----

A netlist carries the kit's clock gate, and the testbench may neither bind into the design nor reach inside it, so it
must tell a netlist from the RTL by what it sees. ``scan_out`` alone does not do it. The laid-out netlist has stitched
chains, whose last flops follow the data with ``scan_en`` low, but the synthesized netlist has no chains and ties
``scan_out`` to zero as the RTL does. Sign-off's gate-level check runs both netlists (``files.synth`` and the final
netlist). Its build of the synthesized netlist in ``build/so-a0-gatesim-probe`` flattens every clock gate into a latch
from the Liberty function, for example::

    logic _s36675_t; always_latch if ((((1'b1 & ~n_so2) & ~n_so5544) & ~n_so7)) _s36675_t = 1'b0; ...  // u_axi.u_ar_fifo.g_entry[0].u_gate.u_icg

and compiles ``tb/models/ICGx1_ASAP7_75t_L.sv`` without using it, so the counting model is absent there too and the
ports are the same as those of an RTL run without the model. What differs is the start: gate-level runs begin from
random values and from all ones, which sign-off also writes into the testbench's variables that have no initial value.

Fix
---

The phase now skips only when a ``scan_out`` bit was 1 at some clock edge, or when ``start_fill``, a four-state
testbench variable with no initial value, started known and non-zero. Otherwise it fails. A two-state variable does not
serve, because it always starts at zero. The B0 testbench patch was refreshed so that it applies without offsets.

Runs
----

The testbench was built in the simulator with the options of sign-off's bench check, once as it stands and once with
a plain clock-gate cell without counting placed ahead of the model (``build/idle-rule``):

========================================= ======================= =====================================================
Build and start                           Before (commit 9d26ec5) After (commit 5a1f824)
========================================= ======================= =====================================================
RTL with the model, zeros                 counts, passes          counts, passes (edges by bank 0 1044 1048 1032 first)
RTL without the model, zeros              skips, passes           fails
RTL without the model, all ones or random skips (not run)         skips, passes
========================================= ======================= =====================================================

The failing case before the change is the run of the earlier record (*Reset outcomes at the ports of A0 and B0*,
section Idle-bank phase of the conflict run).

The failing run prints::

    [  10367.500 ns] ERROR idle bank phase: no clock gate of bank 0 is the testbench's counting model (0 counting gates in all), and no scan_out bit was ever 1 and the run started from zeros or unknowns, as an RTL run built without the model does
    BENCH FAIL

and a filled start prints::

    [  10367.500 ns] conflict: idle bank phase SKIPPED: no clock gate of bank 0 is the testbench's counting model, and the run is taken for a netlist (the testbench's variables without an initial value started filled, as in a gate-level run of sign-off), whose clock gates are the kit's cell, so the gated clock edges of an idle bank cannot be counted

``signoff run signoff/glb.toml --only lock,design,bench,coverage,mutants --out build/so-a0 -j 4`` on commit 5a1f824
gives SIGNOFF PARTIAL with every check asked for passing: bench 16 of 16 items, coverage 850 of 850 lines and 289 of
289 branches, mutants 30 of 30 and 20 of 20. The same on ``signoff/glb_b0.toml`` (``--out build/so-b0``,
B0 made by ``make b0-rtl`` with the refreshed patch) gives the same verdict: bench 16 of 16, coverage 907 of 907 lines
and 303 of 303 branches, mutants 30 of 30 and 20 of 20. All 12 runs also pass in the simulator on the RTL, and
``conflict`` counts the edges there as above. Both sign-off runs were repeated on commit ca99e5e (``--out
build/so-a0-final`` and ``build/so-b0-final``) and gave the same verdicts and counts in both
revisions.

``signoff run signoff/glb.toml --only gatesim --out build/so-a0-gatesim -D build=build -j 4``, with the synthesized and
routed A0 of the RTL of 1051cf9 copied into the build folder, ran the testbench of commit 5a1f824 on both netlists from
three random starts and all ones. ``conflict`` passes from every start on both, and skips the phase with the reason
each time: on the synthesized netlist because the variables started filled, and on the routed netlist because a
``scan_out`` bit was 1. The check fails with 22 of 24 items::

    FAIL  gatesim      22 of 24 items passed, 540 s
            fail synth/test=core_reset: fails from seed1, seed2, seed3, ones: BENCH FAIL, ...
            fail final/test=core_reset: fails from seed1, seed2, seed3, ones: BENCH FAIL, ...

``core_reset`` fails in the same way on both netlists from every start, in its phase of both resets in test mode,
15 ns after ``test_mode`` rises and before either reset is asserted there::

    [   6988.500 ns] ERROR beat for tag 15, which has no lookup group in flight
    [   6991.329 ns] ERROR read ID 3 issued again while its read of line 054104735 is outstanding

In the same gate-level build the index port stays closed from the edge after ``test_mode`` rises, where the RTL
accepts a group at once, and the core then issues reads again that are still outstanding and repeats its last result
beat. The same synthesized netlist passes ``core_reset`` in the project's simulator from a random start with the kit's
cell models (``--two-state=random:7``, ``build/idle-rule/poppy_synth_core``). A probe of the reset flops, compiled into a
copy of the gate-level build for this diagnosis only, showed the core root and the copy of the fabric reset in the core
asserted for one cycle after the edge at which ``test_mode`` rose::

    6973.500 core root 1 fabric root 1 core_rst_fabric 1 fabric_rst_core 1 test_mode 1 ...
    6974.500 core root 0 fabric root 1 core_rst_fabric 1 fabric_rst_core 0 test_mode 1 ...
    6975.500 core root 1 fabric root 1 core_rst_fabric 1 fabric_rst_core 1 test_mode 1 ...

(the netlist holds these flops inverted, so 0 is the reset). The testbench raised ``test_mode`` in the time step of a
``core_clk`` edge, at which both flops take it, and the zero-delay netlist caught a glitch of their inputs there. The
design itself needs ``test_mode`` to be static around the edges, as any mode pin. Commit b1c7fac changes ``test_mode``
0.3 of a core cycle after an edge and clear of ``fabric_clk`` edges, in both directions. The padding of the skip
line's reason (commit ca99e5e) also came after the first run.

``signoff run signoff/glb.toml --only gatesim --out build/so-a0-gatesim-tm -D build=build -j 4`` on commit b1c7fac
passes all 24 run items, 12 runs on each netlist from all four starts, ``core_reset`` among them, and ``conflict``
skips the phase with its reason on both. Its one failing item was the row that the first run had put into
``signoff/pending``, under which nothing failed any more, and the row has been removed::

    FAIL  gatesim      24 of 25 items passed, 506 s
            fail pending/*/test=core_reset: nothing fails under the pending row glb:gatesim:*/test=core_reset: remove the row

The lock, design, bench, coverage and mutant checks of both revisions on that commit (``--out build/so-a0-tm`` and
``build/so-b0-tm``) give the same verdicts and counts as above.

================================== ============================== ===============================
Gate-level check (A0, 1051cf9)     testbench of 5a1f824           testbench of b1c7fac
================================== ============================== ===============================
synthesized netlist                11 of 12 runs, ``core_reset``  12 of 12 runs
                                   fails from every start
routed netlist                     11 of 12 runs, the same        FINAL_TM
``conflict``, idle-bank phase      skipped with its reason        skipped with its reason
================================== ============================== ===============================

In the project's simulator the synthesized netlist from a random start also passes ``conflict``, with the skip line
for the filled variables. A four-state run from unknowns was not made.

Weaknesses
----------

* An RTL run started from ones or random values without the model is taken for a netlist and skips. Every RTL run of
  sign-off starts from zeros.
* A four-state netlist run from unknowns of the synthesized netlist, outside sign-off, shows neither sign and fails the
  phase. Such a run needs a random start of the testbench's variables too.
* No netlist run counts the gated edges. Listing the model under ``[sim] models`` would make the netlists count, but
  that table is meant for delay lines, oscillators and the project's own cells, and the configuration was not changed.
