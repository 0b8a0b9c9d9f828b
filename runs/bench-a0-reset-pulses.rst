Reset pulses of any width on A0
===============================

Commit 682e05a changed the reset synchronizers. The other domain's copy of each reset now rises only from the request
flop of its own synchronizer, which the port sets together with the two stage flops, and the request holds until the
copy has come back. The domain stays in reset until the copy has fallen again. Before it, the copy had a stage pair of
its own set by the port, so a pulse that set the synchronizer's pair and not the copy's left the domain in reset until
the next full reset (design review rows RR1 and RR4). These runs test pulses shorter than a cycle and pulses that set
only part of the flops, and measure how soon both domains leave the reset.

What is run
-----------

The testbench now takes a pulse that has ended before the next edge of its clock as a reset at that edge, since the
synchronizer has caught it, and times the release from the end of the pulse. Its memory side acts on such a pulse as the
block does. All pulses are 0.3 ns wide, shorter than a period of either clock.

======================= ================================================================================================
Run                     Pulses
======================= ================================================================================================
``core_reset``          3 on ``core_rst_n`` in mid-traffic, with a transfer on both core ports at the assertion edge, then
                        16 at offsets of 0 to 4 ns from a common phase of both clocks, with misses in flight
``fabric_reset``        the same on ``fabric_rst_n``, with an AR and an R transfer at the assertion edge
``reset_reach``         for each reset, 40 offsets of each of five kinds: the port, both stage flops, the request flop,
                        the first stage flop, the second stage flop
======================= ================================================================================================

The first two runs are among the 12 runs of sign-off's bench, so they also run on the synthesized and final netlists in
its gate-level check. ``reset_reach`` sets flops inside the block, which the sign-off bench may not do, so it runs only
under ``tb/reset/glb_reset_reach_tb.sv``, a wrapper around the testbench, with ``make reset-reach-check``. The wrapper
forces the flop (in a netlist, the inverted set input inside the kit's cell model) for the width of the pulse, reads
back that exactly the chosen flops were set, and watches the root of the reset's domain and the copy in the other
domain. Both must rise and fall again, and each must fall within its bound, or the run fails. The flop names come from
``tb/reset/reset_flops.py``, which reads them from the RTL or from each netlist. A flop that a netlist lacks is skipped
and printed as ``SKIPPED`` with the reason. Behind every pulse the testbench offers misses, which must be served.

The checks used the RTL of 682e05a and a synthesis, placement and route of it in this build folder
(``make synth``, ``place`` and ``gds``). ``reset-reach-check`` passed on the RTL, the synthesized, the placed and the
routed netlists. ``signoff run --only design,bench,coverage`` passed with 100% of lines and branches, on A0 and on the
B0 copy, and ``make b0-bench`` passed its 12 runs. ``signoff run --only gatesim`` passed all 12 runs on the
synthesized and the routed netlist of this build, from three random starts and from ones (24 of 24 items, 590 s), so
the 0.3 ns port pulses of ``core_reset`` and ``fabric_reset`` pass at gate level too.

``signoff run --only mutants`` caught 30 of 30 mutants and 18 of 20 in control logic. Both survivors are in the
core synchronizer:

.. code-block:: text

    survivor 100 (control): rtl/glb_reset_sync.sv:36: 'acknowledge & ~reset_stage2' stuck at 1 in '~(acknowledge & ~reset_stage2)', in the logic of u_resets.u_core_rst.request
    survivor 103 (control): rtl/glb_reset_sync.sv:17: u_resets.u_core_rst.reset_stage2 is never reset

Mutant 100 lets the request fall with the second stage, before the copy has come back. A port pulse still holds it
for two edges, which the copy always catches in a simulation without delays, so no port pulse shows it. Applied by
hand to a copy of the RTL, it fails ``reset_reach`` at the first pulse on the request flop alone, because that
request ends at the next edge and the copy never rises::

    [  12030.000 ns] ERROR pulse on the request flop of core_rst_n: root fell, copy never rose 40 edges after the pulse

Sign-off's mutant check runs only the 12 sign-off runs, so it cannot count this. Mutant 103, written by hand as a
second stage that takes the first at every edge, also passed ``reset_reach``, with the same releases as the design.
The request, which the port sets too, holds the root and starts the handshake, so the second stage's own set changes
no count, and it stays a survivor. After commit a870d55 (below) the request follows the second stage, so
the expression of mutant 100 no longer exists, and a second stage that is never set leaves a port pulse to the first
stage alone, one edge later.

Bound of the release
--------------------

Each crossing of the handshake is two plain flops on the sampling clock, so a change arrives at the second sampling
edge after it, more than one and at most two periods of that clock later. The request falls at the first edge of its
own clock at which the returned copy (the acknowledge) is high and the second stage is clear, and the root falls one
edge after the acknowledge has fallen. Counting edges of the reset's own clock after the edge at which the request
rose, the acknowledge flops take the copy at most 3 core edges or 2 fabric edges after it, so the request falls by
edge 5 (core) or 4 (fabric), and the root by edge 10 or 8.

The port and the request flop set the request at the start of the pulse, the second stage flop sets it at the first
edge after the pulse, and the first stage flop at the second edge. A pulse that has ended before the copy arrives gives
the latest release. A port held low until the acknowledge has come back (more than 4.67 ns, 5 core or 4 fabric cycles)
releases earliest, when the second stage clears, and a pulse between the minimum low time and that lies between the
first two rows. The copy in the other domain falls two of that domain's edges after the request falls. This gives, in
edges of each clock after the end of the pulse:

============================== ================ ================ ================ ================
Pulse                          core root        core copy        fabric root      fabric copy
                               (``core_clk``)   (``fabric_clk``) (``fabric_clk``) (``core_clk``)
============================== ================ ================ ================ ================
port, low 5 (4) cycles or more 8                5                7                6
port, shorter than a cycle     11               7                9                9
request flop                   11               7                9                9
both stage flops               11               7                9                9
second stage flop              11               7                9                9
first stage flop               12               8                10               10
============================== ================ ================ ================ ================

``idx_ready`` rises after the edge that follows the 64 edges of the tag clear, so the testbench sees it high at edge 77
after a port pulse of any width (78 for the first stage flop alone). ``m_axi_rready`` rises with the fabric root, so a
beat can be taken at edge 10 (11). The testbench asserts these two, and the wrapper asserts the table. A synchronizer
flop that settles late adds an edge at each crossing, which a simulation without delays cannot show.

Measured releases
-----------------

Worst over the offsets, ``reset_reach`` run in the simulator under the wrapper, and the long port pulses of the
``core_reset`` and ``fabric_reset`` runs under the same wrapper on the RTL:

============================== ============ ============ ============ ============ =================
Pulse                          core root    core copy    fabric root  fabric copy  design
============================== ============ ============ ============ ============ =================
port, 3 cycles or more         8            4            7            6            RTL
port, 0.3 ns                   11           6            8            7            RTL, all netlists
request flop                   11           6            8 (9)        7 (8)        RTL (netlists)
both stage flops               11           7            9            8 (9)        RTL (netlists)
second stage flop              11           7            9            8 (9)        RTL (netlists)
first stage flop               12           7            10           9 (10)       RTL (netlists)
============================== ============ ============ ============ ============ =================

The netlists' flops have a clock-to-output delay of 20 ps in the check's cell models, which moves some samples at the
crossings by one edge. Every root reaches its bound on some design, except the fabric root after a 0.3 ns port pulse
(8 of 9), and so do the copies after pulses on the stage flops and after long pulses on the fabric port. The copies
after port and request pulses stay one or two edges below. The testbench's clocks keep a fixed ratio and phase, so a
sweep meets fewer phase pairs than two free clocks would, and the bounds are not lowered to the measurement. At the ports, the sign-off runs saw
``idx_ready`` high by edge 77 and the AXI port ready by edge 9 after the 0.3 ns pulses::

    [   6163.500 ns] core_reset: pulses on the port of core_rst_n: idx_ready high by core_clk edge 77 after the pulse at the latest, bound 77
    [   5170.500 ns] fabric_reset: pulses on the port of fabric_rst_n: AXI port ready by fabric_clk edge 9 after the pulse at the latest, bound 10

The first version of the testbench held ``idx_ready`` to edge 76, counting one edge too few for the flop behind the tag
clear, and one sweep offset failed with 77. The bound was corrected from the handshake, not from the measurement.

Failure on the RTL before the change
------------------------------------

The same testbench and wrapper were run on the RTL of commit 3f551f0, whose synchronizer has no request flop, so the
request cases were skipped. Setting both stage flops of either synchronizer, and not the copy's pair, left the domain
in reset::

    [   6542.000 ns] ERROR pulse on both stage flops of core_rst_n: root still high, copy never rose 40 edges after the pulse
    [   6581.500 ns] ERROR idx_ready still low 80 cycles after the core reset ended
    [  26503.500 ns] ERROR : not drained after 20000 cycles (0 groups, 0 reads outstanding)
    REACH core_rst_n, the request flop: SKIPPED, the RTL of glb_reset_sync has no flop named request
    REACH FAIL (1 errors here, 3 in the testbench)

    [   4092.054 ns] ERROR the AXI port took no transfer in the 10 fabric_clk cycles after fabric_rst_n rose
    [   4094.500 ns] ERROR beat for tag 38, which has no lookup group in flight
    [   4134.000 ns] ERROR pulse on both stage flops of fabric_rst_n: root still high, copy never rose 40 edges after the pulse

After that the core returned beats for a tag that had no group in flight, which was not analysed further. The 0.3 ns
port pulses passed on that RTL, because in a simulation without delays the port sets the copy's pair as well.

=============================== ===================== =====================
``reset_reach``                 RTL of 3f551f0        RTL of 682e05a
=============================== ===================== =====================
port pulses                     pass                  pass
both stage flops                fail, stuck in reset  pass
one stage flop                  not reached           pass
request flop                    skipped, no such flop pass
=============================== ===================== =====================

To repeat it, copy the files that ``design.json`` of 3f551f0 lists into a folder, write the names with
``tb/reset/reset_flops.py --rtl FOLDER --output FOLDER/reset_flops.svh`` and run the wrapper as ``make
reset-reach-check`` does, with ``+reach_only=core`` or ``+reach_only=fabric`` to reach each reset.

Request raised by the second stage
----------------------------------

Sign-off's crossing check reads a flop that a reset port sets as a stage of a reset synchronizer, and a stage before the
last must feed only the next one. The request of 682e05a, which the port set too, fed the root, the pending flop, itself
and the copy, so commit a870d55 raises the request from the second stage at the next edge instead and drops the pending
flop. The port now sets only the two stage flops. A port pulse raises the request one edge after the pulse, as a pulse
on the second stage alone did before, so the bounds in the table above are unchanged.

``tb/reset/reset_flops.py`` now declares the request a flop that no port sets, so ``reset_reach`` prints its pulses on
the request flop as skipped with that reason and runs the other four kinds. On the RTL of a870d55 and on its synthesized
and placed netlists (``make place`` into the project's build folder), ``make reset-reach-check`` passed with the two
request kinds skipped, and ``make reset-check``, ``reset-crossing-check`` and ``equiv-scan`` passed.
``signoff run --only design,structure,crossings,bench,coverage,mutants,rtl`` on that RTL passed the bench (16 of 16),
coverage (100% of lines and branches) and mutants (30 of 30, and 20 of 20 in control logic, a different draw from the
one above). Its crossing and rtl checks read the final netlist of the layout of 682e05a, which was older than the RTL,
so both failed there, and both are repeated on the release layouts.

What is not covered
-------------------

* The flop-level cases never run in sign-off's own gate-level check, which runs the bench with cell models made from
  Liberty and forbids a bench that reaches inside the design. They run on the synthesized, placed and routed netlists
  with the kit's cell models in the project's check. In a netlist the wrapper forces a net inside the kit's model of
  the flop, so a netlist whose reset flops are other cells is skipped with its reason.
* No pulse sets the copy's own flops or the acknowledge flops, and no second pulse falls while the copy is still
  falling.
* Metastability and the late-settling edge at each crossing are not simulated, and neither are pulses so short that
  they set a flop only partly.
* The B0 copy runs the sign-off runs with the pulses, but ``reset-reach-check`` runs on A0 alone.

Root taken from the request
---------------------------

Commit 68e7f0d takes the root of each reset from the request flop alone (``reset <= request | acknowledge``). Before it,
the root and the request both sampled the asynchronously set second stage, so a runt could set the root and not the
request, and the domain would be reset without raising the copy in the other domain. The request now takes the second
stage at the first edge of the domain's clock at which the synchronizer is seen set (the request edge), and the root
takes the request at the next edge, which is now the assertion edge. The handshake outputs are low from just after the
second edge. The release is unchanged, because the request cannot fall while the second stage is set, so the root has
always fallen one edge after the acknowledge and the bounds above still hold.

With the old testbench, the RTL of 68e7f0d failed four of the sign-off runs and the RTL run of ``reset_reach``, all at
the first edge after the fall of the port, which the testbench still took as the assertion edge::

    [    454.500 ns] ERROR idx_ready is high at a core_clk edge while core_rst_n is asserted
    [    438.301 ns] ERROR m_axi_rready is high at a fabric_clk edge after the assertion edge of the fabric reset
    [    317.500 ns] ERROR idx_ready rose 2 cycles after the core reset, before the 64-cycle tag clear

The testbench of c91d6fb counts edges from the fall of the port to the assertion edge, two for a port pulse of any
width, one for a pulse on the request flop and three for one on the first stage flop alone. The request edge is a
normal edge, at which transfers complete, the outputs may be high and a result beat held there must stay on the port.
The outputs are sampled at the fall and in the middle of each cycle up to the assertion edge, and must not fall before
each edge. At the assertion edge the transfers complete and are handled as before, and after it the outputs must stay
low until the release. The memory model runs on through the request edge and is reset with the block at the assertion
edge. Lines of groups taken at the request edge are dropped at the assertion edge, so a read for one of them fails.
``tb/reset/glb_reset_tb.sv`` checks the outputs for unknowns from the second edge after the fall.

The tasks that assert a reset in a transfer now hold back, over the request edge, a result beat (by ``res_ready``), an
address (by ``m_axi_arready``), a fresh R beat and a packet just chosen. The hold and valid rules then bring the beat
and the address to the assertion edge. Whether ``idx_ready`` is high there is decided inside the block after the port
has fallen, so a core phase in which no packet met the assertion edge is run again, up to eight times. Then
``check_assertion_edges`` asks for one packet per phase and one result beat per reset. In the random runs the packet
is taken at the request edge instead, so that a normal transfer there is run too. Commit ee259f2 rebases
``eco/b0/tb.patch``, which no longer applied (2 of 25 hunks), and 7c4262d adds the request-edge transfer of the random
runs.

============================================ ================================ ================================
Run on the RTL of 68e7f0d                    testbench of 68e7f0d             testbench of 7c4262d
============================================ ================================ ================================
sign-off bench, A0                           12 of 16, ``core_reset``,        16 of 16
                                             ``fabric_reset``, random 2 and 3
sign-off coverage, A0                        not run                          100% of lines and branches
sign-off bench and coverage, B0              patch failed                     16 of 16, 100% and 100%
``make b0-bench``                            patch failed                     12 of 12
``make reset-reach-check``                   fails on the RTL                 passes on RTL, synthesized and
                                                                              placed netlists
``make reset-check``                         fails on the RTL                 passes, 3 runs
sign-off mutants, A0                         not run                          30 of 30, 20 of 20 in control
============================================ ================================ ================================

In the ``core_reset`` run of 7c4262d, the six mid-traffic phases on the core needed four repeats before a packet met
the assertion edge in each::

    core_reset: core reset in mid-traffic: at the assertion edges of 5 resets in 3 phases, 3 packets taken and discarded and 5 result beats delivered
    core_reset: core pulses in mid-traffic: at the assertion edges of 5 resets in 3 phases, 3 packets taken and discarded and 5 result beats delivered
    fabric_reset: fabric reset in mid-traffic: at the assertion edges of 3 resets in 3 phases, 3 addresses issued and abandoned and 3 R beats taken and lost

At the request edges of that run set, 2 packets and 9 result beats were taken on the core ports, and 22 addresses and
4 R beats on the AXI port. The releases measured by ``reset_reach`` stay within the bounds above, with every root at its
bound on the RTL and on both netlists. The mutant run was started with the testbench of 7c4262d in the working tree, shortly
before it was committed, and compiled that file. It has no survivor, and its mutants in the synchronizers
(``reset`` inverted, ``reset_stage2`` never reset, the copy's test-mode input stuck) were caught by ``core_reset`` and
``axi_error``. To check the new model, the testbench of c91d6fb was also run on the RTL before 68e7f0d. It failed
``core_reset``, ``fabric_reset`` and random seed 2 on the hold and valid rules and on the counts at the assertion edge.

Not covered by these runs:

* One packet per reset at the assertion edge is no longer asked for, only one per phase, because the testbench cannot
  choose it. The result beats, addresses and R beats are still asked for at every reset.
* A root that asserts at the request edge fails the hold and valid rules and the counts, but not the check that the
  outputs have not fallen, which compares each edge with the middle of the cycle before it.
* The index transfers at the request edge come from the two random runs alone, and no run asks for them.
* Pulses on the request flop stay skipped, so the assertion edge of one edge for them is not run.
* Sign-off's gate-level runs were not repeated with this testbench, and ``reset-reach-check`` ran on the synthesized
  and placed netlists of this build folder, not on a routed one.
