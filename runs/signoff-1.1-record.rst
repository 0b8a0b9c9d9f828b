Sign-off figures recorded for release 1.1
=========================================

The changes of release 1.1 (registered reset roots, held port buffers, spare cells, models with
hold arcs from short port nets, Liberty copies for the project's own shift-mode timing) moved the
main figures of both revisions, so ``runs/signoff.csv`` was renewed before the release run. Three
runs led there.

First run, commit 9f7d7e3
-------------------------

A clean clone built both revisions in 8 minutes each and ran the sign-off command on both with
``--record``. Two checks failed on both revisions:

- crossings: the pointer synchronizers now take their clear from the reset roots, which the
  configurations did not name under ``gated_by``, and the crossing from the reset ports to the
  handshake outputs that the configurations listed no longer exists::

      fail synchroniser/u_axi.u_ar_fifo.read_gray: ... takes u_resets.u_core_rst.reset (a clear or an enable goes under gated_by)
      fail other/core_rst_n: core_rst_n, fabric_rst_n: matches no crossing that an earlier entry has not taken

  Both configurations were corrected (commit be8c257), and ``--only crossings`` then
  passed on both routed layouts (7 of 7 items).
- rebuilt: the views had not been written when the command started. Comparing the pin order that the
  views then wrote with ``doc/glb_pin_order.csv`` showed that 538 pins had moved. The pin placer had
  placed them afresh for the netlist of the reset roots. The A0 floorplan now places every pin where
  the committed pin order puts it (commit 66d599b), and its pin section then equalled that of
  release 1.0 exactly.

Second run, commit 66d599b
--------------------------

It stopped when the disk filled with older build folders, and was started again after they were
removed.

Third run, commit 5dfd796
-------------------------

Both layouts were built again from a clean clone, and the sign-off groups that give the recorded
figures ran with ``--record``: design, bench, size, placement, routing, slack, power, sdc,
constrained, exceptions, goals, ir, clocks, electrical, corners, parasitics, crossings, structure
(and frozen for B0). Coverage, mutants, gate-level simulation, equivalence, DRC and LVS were left to
the release run.

=============================== ================= =================
Figure                          A0                B0
=============================== ================= =================
setup, func SS                  +46.7 ps          +99.0 ps
setup, shift SS                 +633.5 ps         +465.5 ps
hold, FF (both modes)           +7.9 ps           +8.9 ps
hold, SS (both modes)           +26.8 ps          +29.4 ps
static drop, worst rail         1.375%            1.842%
power of the workload           130.1 mW          130.7 mW
logic cells (sign-off's count)  53,304            55,803
verdict                         18 passed         18 passed, crossings failed
=============================== ================= =================

A0 passed every group that ran. B0 failed the crossing check on a scan chain that ended on the
second of the three stages of a pointer synchronizer::

    fail synchroniser/u_axi.u_ar_fifo.write_gray: u_axi.u_r_fifo.write_gray[1] to u_axi.u_r_fifo.u_write_gray_sync.sync_stage1[1]:
      stage 2 of 3 (u_axi.u_r_fifo.u_write_gray_sync.sync_stage2[1]) must feed one flip-flop of its own clock and nothing else,
      and feeds scan_out[13], u_axi.u_r_fifo.u_write_gray_sync.g_third.sync_stage3[1]

The stitching kept only the first stage of each synchronizer off the chain ends. It now keeps the
second stage off them too, and so does the floorplan check (commit 182b199). On this B0 layout the
changed floorplan check fails as it should::

    check: FAIL chain ends: 2209 flops sample the other domain, chain 13 ends on u_axi.u_r_fifo.u_write_gray_sync.sync_stage2\[3\]$_DFF_P_
    check: FAIL chain ends (routed): 2209 flops sample the other domain, chain 13 ends on u_axi.u_r_fifo.u_write_gray_sync.sync_stage2\[1\]$_DFF_P_

The B0 drop rose from 1.372% in release 1.0 to 1.842%, still under the 2% limit. Its worst point
is the VSS pin of ``u_bank2.u_tag.u_macro_clock_buffer`` beside the tag macro of bank 2 (12.9 mV),
while A0's worst point stays on the tag macro of bank 1 (9.6 mV). The cause was not analysed in this
run.

The figures of both revisions were written to ``runs/signoff.csv``. B0's were taken before the
stitching change, which moves only the end of one chain, so the release run compares them with a
layout that differs there.
