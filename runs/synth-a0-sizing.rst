Sizing of the in-flight entries
===============================

``INFLIGHT_PER_BANK`` is chosen between the round-trip floor of 8 and the
limit of 12, as the value whose logic cell count is nearest the planned
48,000. ``make sizing`` synthesizes the RTL of commit fdba29d three times, each
from a copy of the parameter package with another value under
``build/glb/sizing``, and counts each netlist with ``scripts/count_cells.py``.
The committed package was not changed. Apart from the package, the three runs
read the same sources.

================  ===========  ===========  =========  ===============  ==========
INFLIGHT_PER_BANK Cells        Logic cells  Flops      Cell area (um2)  SLVT share
================  ===========  ===========  =========  ===============  ==========
8                 48,085       47,859       16,052     8,401            1.6%
10                49,683       49,512       16,521     8,709            2.2%
12                51,564       51,306       16,921     8,993            1.7%
================  ===========  ===========  =========  ===============  ==========

Two more entries in each bank add about 1,700 logic cells and 430 flops. The value 8 gives 47,859 logic cells, 141 under the plan, and every
larger value moves further away, so 8 stays. All three met core_clk by the
estimate of the layout, with 2 to 3 ps to spare.

The cells exclude the 13 memory macros (13,286 um2). The counts were taken
with every register of the RTL kept, as the equivalence and RTL checks need.
