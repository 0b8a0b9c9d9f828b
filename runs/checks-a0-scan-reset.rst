Scan shift and reset checks of the A0 netlists
==============================================

The scan and reset checks were run on the synthesized netlist and on the placed
netlist with stitched chains, both built from revision 90e7b01 with edits to the
constraints still in progress (``build/glb/synth/sources/revision.txt`` reads
90e7b01-dirty). The routed netlist did not exist yet, so neither check has
seen it. Both run in four states in the simulator, on 4 threads, with the kit's
cell models at zero delay apart from a 20 ps clock-to-output delay on the flops.

Scan shift
----------

``make scan-check`` traces the chains of the placed netlist, counts its scan
flops by clock and shifts a different pseudo-random sequence into each chain at
10 ns, first with both clocks, then with core_clk alone and with fabric_clk
alone. Each chain's length and polarity are measured from where its own
sequence comes out, and each must match the balanced share of its domain, the
trace and the domain's flop count. All 16 chains passed in each of the three
phases::

    scan: 13866 scan flops on core_clk
    scan: 2178 scan flops on fabric_clk
    scan: 8 flops without scan (DFFASRHQNx1_ASAP7_75t_L, DFFASRHQNx1_ASAP7_75t_SL)
    SCAN PASS: 16 chains, 990 to 991 flops on core_clk, 1089 to 1089 on fabric_clk

============  ==========  ===========  ======  ==============
Chains        Clock       Flops        Count   Polarity
============  ==========  ===========  ======  ==============
0 to 5        core_clk    991          6       inverting
6 to 13       core_clk    990          8       not inverting
14 and 15     fabric_clk  1,089        2       inverting
============  ==========  ===========  ======  ==============

The 8 flops without scan are the reset synchronizer stages, whose asynchronous
reset has no scan twin in the kit. Every SDFH flop drives its successor from QN,
and the inverters that placement put on the chains come in pairs (none to 14 on
a chain), so a chain's polarity follows its length. The three phases took 3,555 cycles (35.6 us of
simulated time) and 3 to 6 s of wall time.

Reset from an unknown start
---------------------------

``make reset-check`` starts the block with every register, memory word and
input unknown, asserts both resets at 3.0 ns, and fails if idx_ready,
res_valid, res_error, m_axi_arvalid or m_axi_rready is unknown at the end of
any time step from 3.1 ns on. The core reset is released at 22.8 ns and the
fabric reset at 26.2 ns. The testbench then waits for idx_ready, sends two
configuration packets and three lookup groups (misses, the same lines as hits,
and misses answered with SLVERR), and checks all 24 lanes. The RTL, the
synthesized netlist and the placed netlist gave the same trace::

    reset: idx_ready high at 90.500 ns
    reset: group 1 returned at 146.500 ns after 8 reads
    reset: group 2 returned at 158.500 ns after 8 reads
    reset: group 3 returned at 202.500 ns after 16 reads, 8 lanes with error
    RESET PASS: 24 lanes in 3 groups, 16 reads, no unknown control output from 3.100 ns

Broken inputs
-------------

Each check was run on copies with one fault each (``make scan-check-variants``
and ``make reset-check-variants``), and every copy failed.

==============================================================  ==============================================================
Copy                                                            Failure seen
==============================================================  ==============================================================
scan inputs of a flop of chain 0 and one of chain 1 exchanged   chains 0 and 1 never repeat their own input
scan input of a flop of chain 3 tied low                        chain 3 never repeats its input
one flop of chain 4 bypassed                                    core_clk chains shift 13865 flops of 13866
one flop moved from chain 6 into chain 0                        chain 0 has 992 flops, outside 990 to 991
one flop of chain 2 clocked by fabric_clk                       with core_clk alone, chain 2 never repeats its input
one clock gate's test enable tied low                           chains 10, 11 and 12 never repeat their input
RTL with ar_valid kept out of the fabric reset                  m_axi_arvalid unknown at 28.681 ns
RTL with the result queue count kept out of the core reset      res_valid and res_error unknown at 25.500 ns
==============================================================  ==============================================================

Not checked
-----------

The routed netlist, scan capture and the shift timing were not checked. Shift
timing belongs to the shift mode of sign-off, and zero-delay cells cannot show
a hold miss between the chains' flops. The reset check asserts both resets
together; each reset alone in mid-traffic is left to the testbench.
