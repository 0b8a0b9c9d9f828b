Reset outcomes at the ports of A0 and B0
========================================

The RTL of commit 1051cf9 registers the four handshake outputs (``idx_ready``, ``res_valid``, ``m_axi_arvalid`` and
``m_axi_rready``). Before it, each reset port dropped them through the asynchronous set of its synchronizer, so no
transfer completed at the first edge of a reset. Now they fall just after the first edge of the domain's clock at which
the reset is seen, called the assertion edge, and a transfer set up for that edge completes. The testbench was extended
to check the outcome at every port of the reset's domain at that edge and after it.

What is checked
---------------

Each of the three mid-traffic resets of the ``core_reset`` and ``fabric_reset`` runs is asserted a quarter period after
an edge, at a moment when both ports of its domain will transfer at the next edge. The handshake outputs are flops and
the testbench has already chosen its own inputs for that edge, so the transfers are known before the reset falls. At
the assertion edge the testbench requires both transfers and then applies the outcome:

* index port, core reset: the packet is taken and discarded, and its tag is held out of use, so a beat with it fails
* result port, core reset: the beat is checked against the scoreboard and counts as returned
* AR channel, fabric reset: the address is issued and abandoned with the other reads, and must be issued again after the
  release with the same ID and line
* R channel, fabric reset: the beat is lost, and its read must be issued again after the release

In every reset, mid-traffic or not, the handshake outputs must hold from the fall of the reset port to the assertion
edge and stay low at every later edge until the release. The earlier checks stay: an access in the first cycle after
each reset, ``idx_ready`` rising 64 to 80 cycles after a core reset, the AXI port taking a transfer within 10
``fabric_clk`` cycles of a fabric reset, hits during a fabric reset, and both resets in test mode. A reset that falls
within 50 ps of an edge of its own clock is moved away from it, because in a simulation without delays it would race
that edge.

Demonstration on the old RTL
----------------------------

The testbench of commit 2c9b42d was run in Verilator on the RTL of commit 6b55002, before the merge. Both reset runs
failed at every assertion edge and stopped after 20 errors, and so did the two ``random`` runs, which also assert a reset
a quarter period before a transfer::

    [    452.750 ns] core_reset: core reset asserted a quarter period before a transfer (index transfer 1, result transfer 1)
    [    453.500 ns] ERROR idx_ready fell between the fall of core_rst_n and the assertion edge
    [    453.500 ns] ERROR no index transfer at the assertion edge of the core reset (idx_valid 1, idx_ready 0)
    [    453.500 ns] ERROR no result transfer at the assertion edge of the core reset (res_valid 0, res_ready 1)
    [    436.968 ns] ERROR m_axi_arvalid fell between the fall of fabric_rst_n and the assertion edge
    [    436.968 ns] ERROR no R transfer at the assertion edge of the fabric reset (m_axi_rvalid 1, m_axi_rready 0)

After the merge of 1051cf9 the mid-traffic phases passed at once, and ``core_reset`` failed in its test-mode phase,
where both resets fall together. The fabric side now issues one more address at its own assertion edge, after
``core_rst_n`` has fallen, and the testbench asked for it to be issued again after the release::

    [   7053.980 ns] ERROR read of line 0541047a2 with ID 26, whose request the core reset dropped, rose at fabric_clk edge 0 after core_rst_n fell
    [   7368.568 ns] ERROR ID 26 was issued again after the fabric reset for line 056001049, not line 0541047a2

Both resets together discard every read, so this was a fault of the testbench. It now takes such an address as one of
the reads of the core reset (commit 3f926e0), and no RTL change was needed.

============================================ ============== =================== ==============
Runs passing (Verilator, 12 runs)            Old RTL        New RTL, first tb   New RTL, final
============================================ ============== =================== ==============
A0                                           8              11                  12
B0                                           not run        not run             12
============================================ ============== =================== ==============

Transfers at the assertion edges
--------------------------------

The counts come from the final testbench (commit 6d4e463) in Verilator on the merged RTL and on its B0 copy. The
mid-traffic phases must give one transfer of each kind per reset. The other phases place their resets next to the other
clock's edges, so their transfers at the assertion edge come as the traffic falls.

=================== ============= ======== ======== ========= ========
Run                 Resets        Index    Result   AR        R
=================== ============= ======== ======== ========= ========
``core_reset`` A0   14 core       3        7        1         0
``core_reset`` B0   16 core       5        9        1         0
``fabric_reset`` A0 8 fabric      0        0        7         7
``fabric_reset`` B0 10 fabric     0        0        7         7
``random`` 2, A0    1 of each     1        0        1         1
``random`` 3, A0    1 of each     1        0        0         1
=================== ============= ======== ======== ========= ========

Index counts packets taken and discarded, Result beats delivered and counted as returned, AR addresses issued and
abandoned, and R beats taken and lost, all at assertion edges. In both revisions the three mid-traffic resets of each
run account for 3 of each count of their domain. The AR transfer in ``core_reset`` is the one at the fabric assertion
edge of the test-mode phase.

Idle-bank phase of the conflict run
-----------------------------------

The gated clock count of the ``conflict`` run needs the testbench's clock gate model. The first change bound a probe
into the RTL's clock gate wrapper, so that an RTL run without the model could fail while a netlist is skipped. With it,
an RTL run built with the kit's clock gate cell ahead of the model failed as intended::

    [  10367.500 ns] ERROR gated clock edges not counted: the 135 clock gate wrappers of the RTL use a clock gate cell other than the testbench's counting model

Sign-off's design check rejects any bind from the testbench into the design, and rejected this one::

    FAIL  design       13 of 14 items passed, 9 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/glb_tb.sv:2962 bind glb_clock_gate

The bind was removed. Without it the testbench cannot tell a netlist from an RTL run with another clock gate cell, so
both now print a plain line and assert nothing, which is a weakness that stays open. The RTL run with the kit's cell
ahead of the model prints::

    [  10367.500 ns] conflict: idle bank phase SKIPPED: no clock gate of bank 0 is the testbench's counting model (0 counting gates in all), as in a netlist simulated with the kit's clock gate cell, so the gated clock edges of an idle bank are not counted

Every RTL run of sign-off (bench, coverage and mutants) uses the model, and its ``conflict`` log shows the edge counts.

Sign-off
--------

``signoff run signoff/glb.toml --only lock,design,bench,coverage,mutants --out build/so-a0-final -j 4`` and the same on
``signoff/glb_b0.toml`` (``--out build/so-b0-final``) were run on the testbench of commit 6d4e463 with the RTL of commit
1051cf9, and B0 built from it by ``make b0-rtl``. Both gave SIGNOFF PARTIAL with every check that was asked for passing.
Earlier runs on the testbenches of commits f65653c and 863536f gave the same verdicts and counts.

============================= ======================= =======================
Check                         A0                      B0
============================= ======================= =======================
lock, design, bench           pass                    pass
coverage, lines and branches  100% and 100%           100% and 100%
mutants, all modules          30 of 30 (bar 26)       30 of 30 (bar 26)
mutants, control logic        20 of 20 (bar 14)       20 of 20 (bar 14)
``bench_cycles``              8,653                   8,628
============================= ======================= =======================

The survivor of the release (``held`` of the core reset synchronizer stuck at 1) was not among the mutants drawn
here, after commit 1051cf9 changed that synchronizer. Its two drawn mutants there were caught by the ``axi_error`` or
``fabric_reset`` run and by the ``core_reset`` run.

Other benches on the new RTL
----------------------------

The four-state reset run (``make reset-check``) checked the control outputs from 0.1 ns after the reset ports fell,
and failed on the RTL of 1051cf9 with unknown outputs at 3.1 ns. It now checks the outputs of each domain from 0.1 ns
after that domain's assertion edge. On the RTL it passes with no unknown control output from 3.6 ns::

    RESET PASS: 24 lanes in 3 groups, 16 reads, no unknown control output from 3.600 ns

and ``make reset-check-variants`` still sees both variants fail (2 and 3 errors).

``make b0-bench-a0`` failed the two ``random`` runs on B0. The port digest folded the ports from the first edge, where
the outputs are now unknown until each reset's assertion edge, so every digest was unknown and all compared equal.
Runs that set the prefetch enable were then judged as if they did not. The digest now starts when the testbench arms
its checks (commit b08c08b), and ``make b0-bench-a0`` passes, with every run of B0 with the enable clear alike with A0
at the ports and the ``config`` and ``random`` runs shown as setting the enable. ``make b0-bench`` (12 of 12) and
``make b0-smoke`` pass.

Weaknesses and not run
----------------------

* The idle-bank phase asserts nothing when the counting model is not in use, on RTL as on a netlist (see above).
* A beat that carries the tag of a discarded packet is caught only until 400 cycles after the release, when the tag is
  used again.
* Resets that fall within 50 ps of an edge of their own clock are moved, so that case is not simulated.
* The B0 runs of the prefetcher around resets keep their own placement of the reset and set up no transfer for the
  assertion edge. Their resets are still held to the outcome at every port.
* ``make synth`` was run on the merged RTL, and ``make reset-check`` passes on that synthesized netlist (no unknown
  control output from 3.6 ns). Its run on the placed netlist was not run, since there is no layout of the new RTL here.
* Sign-off's gate-level check was not run. In the simulator, with the kit's cell models of ``tb/gates/kit_cells.py``
  (flops with 20 ps from clock to output), all 12 runs pass on the synthesized netlist of the merged RTL, and
  ``conflict`` prints the skip line above. Before commit 9cd5138, ``core_reset`` failed there in its phase that asserts
  the core reset 10 ps after a ``fabric_clk`` edge::

      [   3516.198 ns] ERROR read of line 07028262e with ID 41, whose request the core reset dropped, rose at fabric_clk edge 0 after core_rst_n fell

  The testbench read the AR channel at the fall, before the flops had turned, and took the address accepted at that
  edge, still on the pins, for the one left waiting. It now reads the channel 50 ps after the edge in that case, which
  changes nothing on the RTL.

The checks follow *Quartzite-GLB Interface*, section Resets, as commit a2005a8 gives it, and the RTL was not seen to do
anything else.

All 12 runs of both revisions also pass in the simulator (four-state) on the final testbench.
