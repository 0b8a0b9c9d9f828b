Sizing of the in-flight entries
===============================

``INFLIGHT_PER_BANK`` is chosen between the round-trip floor of 8 and the
limit of 12, as the value whose logic cell count is nearest the planned
48,000. ``make sizing`` synthesizes the RTL of commit fdba29d three times, each
from a copy of the parameter package with another value under
``build/glb/sizing``, and counts each netlist with ``scripts/count_cells.py``.
The committed package was not changed. Apart from the package, the three runs
read the same sources.

=================  ===========  ===========  =========  ===============  ==========
INFLIGHT_PER_BANK  Cells        Logic cells  Flops      Cell area (um2)  SLVT share
=================  ===========  ===========  =========  ===============  ==========
8                  48,085       47,859       16,052     8,401            1.6%
10                 49,683       49,512       16,521     8,709            2.2%
12                 51,564       51,306       16,921     8,993            1.7%
=================  ===========  ===========  =========  ===============  ==========

Two more entries in each bank add about 1,700 logic cells and 430 flops. The value 8 gives 47,859 logic cells, 141 under the plan, and every
larger value moves further away, so 8 stays. All three met core_clk by the
estimate of the layout, with 2 to 3 ps to spare.

The cells exclude the 13 memory macros (13,286 um2). The counts were taken
with every register of the RTL kept, as the equivalence and RTL checks need.

Later change
------------

The value 8 did not stay. The admission check at the index port, added after this
run, keeps three entries of each bank free for the groups ahead. In the review's
directed simulations, groups that miss on four new lines, one in each bank, then
reached only 0.731 fills per fabric cycle at 8 entries, 0.953 at 10 and 1.000 at
11. Commit 7674469 raised ``INFLIGHT_PER_BANK`` to 11, and the A0 RTL was frozen
at that value (commit ad5f3c2). The case and its testbench runs are in row DR11
of *Quartzite-GLB Design Review*, and the floor of 11 is derived in
*Quartzite-GLB Specification*, section Entry round trip. ``make synth`` on the
frozen RTL counts 51,579 logic cells. That RTL also differs from the one above
in other units, so the difference from 47,859 is not the cost of three entries
alone.
