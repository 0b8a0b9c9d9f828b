Hand-off models without the instance derate
===========================================

Until now a top had to raise the hold arcs of the timing models by 5% on each ``glb`` instance.
Without that derate, input hold arcs of A0 read up to 3.7 ps optimistic against flat timing, and
the cause had not been isolated (run record *Hand-off views of release 1.0*). This run found the
cause on one port, changed how the hold arcs are written, and checked the new models of both
release layouts without the instance derate.

The views were written and checked from copies of the release databases
(``/var/cache/glb-build/rel1``, commit 9c8cd4e), with the views of the release copied beside them
so that only the models, the SPEF files, the constraints of the views and the checks were made
again::

    make -j3 views-check BUILD=build/views-a0 VIEWS_DB=build/views-a0/database/glb.odb THREADS=2
    make -j3 views-check BUILD=build/views-b0 VIEWS_DB=build/views-b0/database/glb.odb THREADS=2

B0 was checked with the ``views-check`` target on its own copy, as the release record did, since
the B0 views rules are the same.

Settings of the two sessions
----------------------------

Before the experiment, the sessions that write and check a model were compared setting by setting.

- The views session drops ``set_driving_cell``. A probe in the layout tool read
  ``glb_views_func.sdc`` on the release netlist and showed a slew of 0.00 ps at ``idx_index[129]``
  and at ``core_clk``. The views session now stops when a clock port has a slew at its pin.
- The flat session and the wrapper drive every input, the clock ports included, with
  BUFx2_ASAP7_75t_L without an input slew, and load every output with 5 fF.
- Both apply 5% early and late derates on cells and on nets, and 8 ps of hold uncertainty. The
  memories' 10% applies in the flat session only, and the wrapper has no memory.
- Clock reconvergence pessimism removal is on in both, and reads 0.00 ps on these paths in both,
  since their launch is a port.
- The clocks are propagated in both. The model's hold arc holds the clock tree from the clock pin
  to the register, and the slew at the register's clock pin was 32.08 ps in the flat session and in
  the session that writes the model. In the wrapper the clock reaches the model's pin after its
  driver alone (4.47 ps), so the tree is not counted twice through the model's clock tree arcs.

None of these differ, so the experiment went to the arcs themselves.

Cause
-----

The port taken is ``idx_index[129]`` of A0 at FF in mode func, falling data into
``u_input.skid_index[129]``. Its earliest accepted arrival is 114.4 ps flat and was 112.5 ps with
the release model, 1.9 ps optimistic. The table splits both into their terms, from the flat path,
from the wrapper, and from the path that the model's arc stands for, which OpenSTA and the layout
tool both time at the wrapper's slews (10.80 ps at the clock pin, 26.97 ps at the data pin) with an
ideal source at each port (119.98 ps and 120.10 ps with the uncertainty). The last row is the
wrapper's reading, which interpolates the arc's table.

=============================================== ========== ================= ===================
Term (ps)                                       Flat       Release model     Port nets short
=============================================== ========== ================= ===================
driver of ``core_clk``, late                    4.67       4.47              4.47
clock pin to register clock pin, late           148.56     148.91            148.89
hold time of the register                       7.20       7.28              7.20
hold uncertainty                                8.00       8.00              8.00
driver of ``idx_index[129]``, early             14.94      12.26             12.26
wire from the pin to ``rebuffer380/A``          0.00       3.97              0.00
``rebuffer380``                                 22.39      23.37             21.09
wire, ``AO32x1`` and wire to the register       16.72      16.73             16.69
earliest accepted arrival at the port           114.38     112.50            118.63
=============================================== ========== ================= ===================

The routed net from the pin to ``rebuffer380`` has 24 segments of about 1 kohm in all and 10.5 fF.
The model gives its pin the whole capacitance (11.1 fF), so the top's driver is timed into it
lumped. The model's arc then adds the wire once more, as if an ideal source at the pin drove it:
3.97 ps of delay, and a slew at the buffer of 40.22 ps against 34.47 ps flat, which costs the
buffer another 1.0 ps. In flat timing the driver takes the wire into its own delay (14.94 ps) and
gives the buffer no further wire delay. The data thus reaches the first cell 2.3 ps later through
the model than flat (56.34 ps against 54.05 ps), and the clock terms differ by 0.2 ps the other
way. The model of the release is exact up to that wire: recomputing its arc from the routed block
gave 112.10 ps against its table's 112.29 ps.

The same wire appears in the setup arcs, where a later data arrival is pessimistic, so these read
-0.4 ps at worst. The two B0 ports of the release fail, whose port nets hold about 2 kohm, are the
same cause at a larger scale.

Fix
---

Each model is now written in two sessions of its corner and mode. The first writes the full model
from the routed parasitics, as before. The second reads a copy of the parasitics in which every
resistor of an input port net (the clocks aside) is 1 mohm, with the capacitance kept, and writes a
second model, whose hold arcs then start at the first cell with the slew that the top's driver
gives at the pin. ``flow/views_merge.py`` puts these hold arcs in place of the full model's. The
pin capacitances, setup arcs, clock arcs and output arcs stay those of the routed nets. The clock
nets keep their wire, which makes the clock arrive later in the hold arcs, and the output hold arcs
are the full model's, which read -0.5 ps at worst.

A hold arc without the wire cannot come out optimistic from this cause, because the delay to the
far end of a driven RC wire is never below the driver's delay into the same capacitance lumped at
the pin, and the first cell then sees a slower slew. The cost is pessimism at the top of up to the
wire's delay. It was at most 17.0 ps at SS and 18.3 ps at FF, at ``idx_index[129]`` of B0, whose
buffer the repair moved 89 um into the block.

A boundary description was weighed against this. A trial at FF wrote the model without three port
nets and gave their parasitics to the wrapper as a boundary SPEF, and the three arcs then agreed
within 0.7 ps, pessimistic (run record *Sign-off of release 1.0*). That is closer than the split
arcs, but a top would have to join the block's part of each port net to its own extracted net
before timing, a step outside its ordinary flow that OpenSTA's ``read_spef`` does not do for one net
from two files, and the trial checked three ports at one corner. The split arcs keep the top's
ordinary flow and are pessimistic by construction, so they were chosen. Their pessimism is largest
on the two B0 ports whose buffers the layout is to bring back to the pins.

Bound
-----

The bound of 2.0 ps on the optimism of any arc was derived in the specification (section Timing
budgets) before these models were checked. It takes a quarter of the 8 ps of hold uncertainty. It
equals the bound of the release, which had been set after a B0 result.

Results
-------

Worst optimism of any port arc as model pessimism (negative is optimistic), the range of the input
hold arcs, and the block's own worst setup and hold slack, with no derate or margin on the
instance:

======== ===== ====== ==================================== ================================== ==================
Revision Mode  Corner Worst arc                            Input hold arcs, least to most     Block setup / hold
======== ===== ====== ==================================== ================================== ==================
A0       func  SS     -0.1 (``idx_index[170]`` setup)      -0.0 to +16.4 (``idx_index[0]``)   +65.0 / +20.5
A0       func  FF     -0.2 (``idx_index[193]`` setup)      -0.0 to +8.8 (``idx_index[0]``)    +163.1 / +8.3
A0       func  TT     -0.1 (``m_axi_rvalid`` setup)        -0.0 to +11.5 (``idx_index[0]``)   +128.5 / +13.2
A0       shift SS     -0.1 (``idx_index[170]`` setup)      -0.0 to +41.2 (``res_ready``)      +65.2 / +20.5
A0       shift FF     -0.2 (``idx_index[193]`` setup)      -0.0 to +21.5 (``res_ready``)      +163.1 / +8.3
A0       shift TT     -0.1 (``m_axi_rvalid`` setup)        -0.0 to +27.9 (``res_ready``)      +128.5 / +13.2
B0       func  SS     -0.3 (``res_data[105]`` output hold) -0.1 to +17.0 (``idx_index[129]``) +65.5 / +23.0
B0       func  FF     -0.4 (``res_mask[3]`` output hold)   -0.0 to +18.3 (``idx_index[129]``) +164.3 / +8.2
B0       func  TT     -0.5 (``res_mask[1]`` output hold)   -0.0 to +18.0 (``idx_index[129]``) +133.0 / +13.9
B0       shift SS     -0.3 (``res_data[105]`` output hold) -0.1 to +17.0 (``idx_index[129]``) +74.5 / +23.0
B0       shift FF     -0.4 (``idx_index[54]`` setup)       -0.0 to +18.3 (``idx_index[129]``) +164.3 / +8.2
B0       shift TT     -0.5 (``res_mask[1]`` output hold)   -0.0 to +18.0 (``idx_index[129]``) +133.0 / +13.9
======== ===== ====== ==================================== ================================== ==================

Every one of the twelve comparisons passed. Both checks were run again with the scripts of commit
c5feeb3, which made the models again from the same two sessions each, and gave the same figures.
Both ended with::

    views compare func FF PASS: no port arc optimistic by more than 2.0 ps of 1764
    views check PASS

The delivered constraints moved no port by more than 0.1 ps. ``res_ready`` in shift mode was as
pessimistic in the release models (+50.3 ps at SS), and its functional arcs are within 0.2 ps. The
input hold arcs lost most of the pessimism that the instance derate gave them. Against the release
views of A0, which were checked with that derate, the median of the 546 input hold arcs fell from
4.6 to 5.6 ps to 0.1 to 0.2 ps, and nine in ten now lie within 1.0 ps. In B0 the median is 0.2
to 0.6 ps, and 38 to 51 input hold arcs are pessimistic by more than 5 ps, most of them index
inputs, led by ``idx_index[129]`` and ``idx_index[128]``.

======================================== ================================ ==============================
Item                                     Release views                    These views
======================================== ================================ ==============================
derate or margin on the instance         5% on the hold arcs, 3 ps on two none
                                         B0 inputs
worst optimism, A0                       -0.2 ps (setup)                  -0.2 ps (setup)
worst optimism, B0                       -2.9 ps (hold), check failed     -0.5 ps (output hold)
median input hold pessimism, A0          4.6 to 5.6 ps                    0.1 to 0.2 ps
sessions a model                         1                                2
======================================== ================================ ==============================

Failures seen on purpose
------------------------

The three broken inputs that every run of the check feeds it failed in both runs (the lines of A0)::

    views check FAIL: ports missing from the pin order: 1 (idx_tag[0]); rows for no port: 0 ()
    views compare func SS FAIL: idx_ready late: block 585.5 ps, model 580.5 ps
    views compare shift FF FAIL: core_rst_n late: block 171.9 ps, model 176.9 ps

The new scripts were fed broken inputs by hand, and each failed: a kept port that does not exist,
a hold model without one arc, and the functional constraints with their drivers in the views
session::

    views port nets: no net of the kept ports core_clock in build/views-a0/glb/views/glb_FF.spef
    views merge: the two models have other hold arcs, such as [('idx_type', 'core_clk', 'hold_rising')]
    Error: views_timing.tcl, 53 views: core_clk has a slew of 11.041941 ps at its port, so a driver is set

After the runs, the merge was made to also hold the pin capacitances of the two models equal. On
the twelve pairs of both runs it wrote models identical byte for byte to those checked above, and
it failed on a hold model with one pin capacitance changed::

    views merge: idx_index[129] has 11.1191 fF in the full model and 9 fF in the hold model

Not checked
-----------

The layouts are those of the release. B0's port buffers of ``idx_index[128]`` and ``idx_index[129]``
are still 89 um from their pins, and layouts with the port buffers beside their pins have not been
checked. ``signoff/pending`` still lists the B0 views check of the release, and is left until the
views of the next layouts are checked.

The flat shift sessions hold ``scan_en`` at the scan flops, as in the release, and this record
assumes that choice. ``VIEWS_SCAN_EN_HELD=port`` takes the shift constraints as they stand instead.
Run once on A0 in shift mode at FF, with ``glb_shift.sdc`` of the release holding ``scan_en`` at the
port, it failed as the release record describes, because the flat block then times no path through
the clock gates::

    views compare shift FF FAIL: m_axi_rdata[0] late: None in the block, 9995.3 in the model
    views compare shift FF FAIL: 570 faults: port arcs optimistic by more than 2.0 ps, missing arcs or constraints

Its block hold slack read +8.3 ps, the same as with ``scan_en`` at the flops, and the input hold
arcs that both time agreed. The setting serves when the shift constraints themselves hold
``scan_en`` at the flops.

The pessimism of the hold arcs has not been weighed against the hold repair of a real top, and no
top has timed the models. The check compares against OpenSTA's delay calculation, and no circuit
simulation of a port net was run. Every figure through a memory rests on its typical-only view and
is an estimate. The sign-off command was not run again, since neither layout changed.
