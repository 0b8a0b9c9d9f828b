Hand-off views of A0 and B0
===========================

The views were written from the final database of an A0 build of revision 7f10c68 (``make gds
BUILD=build/a0r3``), read in place, with::

    make views BUILD=build/views-dev VIEWS_DB=build/a0r3/glb/final/glb.odb
    make views-check BUILD=build/views-dev VIEWS_DB=build/a0r3/glb/final/glb.odb

Both took 7 minutes together on a loaded machine, most of it in the three flat timing sessions
of the check. The corners are SS, FF and TT, as in sign-off, each written in a session of its
own from the functional constraints without driving cells. In those constraints the layout tool
read setup +64.8 ps at SS, and hold -2.9 ps at SS, +1.5 ps at TT and +1.6 ps at FF, against
+53.5 ps, +14.0 ps and +4.0 ps with the functional constraints. Only the drivers differ, so the
change lies on input paths, whose data arrive sooner without a driver. The specification's
budgets include the driver, and with it the block meets hold at every corner.

Structure
---------

The abstract read back in OpenROAD as a block of 255.906 x 182.520 um, equal to the routed die,
with 906 pins (904 signals, VDD and VSS on M9 only). It blocks M1 to M7 over the whole block
and M8 by its 18 straps, and leaves M9 open. The netlist declares the same 906 ports, each
model the 904 signal pins, and the pin order has 928 rows (24 of them the supply straps) for
the 928 pin shapes of the abstract, each on its planned side and on a shape of the abstract::

    views check: blockages M1 1, M2 1, M3 1, M4 1, M5 1, M6 1, M7 1, M8 18
    views check: 906 ports in 928 rows of glb_pins.csv
    views check PASS: abstract, netlist, 3 models and pin order agree

The same check on a copy of the pin order without its first row failed, as it must::

    views check FAIL: ports missing from the pin order: 1 (idx_tag[0]); rows for no port: 0 ()
    views check FAIL: 927 rows in the pin order for 928 shapes

Port timing
-----------

Each model was timed in OpenSTA inside a wrapper top with the block's ports, drivers, loads,
clock uncertainty and 5% derates, and the routed block was timed flat in OpenSTA with its
netlist, the SPEF of the same corner and the functional constraints. For each port the check
compares the latest and the earliest arrival that an input accepts, and the latest and earliest
arrival at an output, all counted from the clock edge at the clock port, so the budgets drop
out. Flat, the block read setup +56.9 ps at SS and hold +4.0 ps at FF, against +53.5 ps and
+4.0 ps in the final report of the layout tool.

The first wrapper had no derates. Its outputs then arrived 17.6 to 26.1 ps early at SS and 8.4
to 15.9 ps early at FF, because the models' clock-to-output arcs carry no on-chip variation.
Their setup and hold arcs agreed without them, so they hold the block's derates already. The
integration notes therefore ask for the specification's derates at the top, and the wrapper
applies them. The model's pessimism, in ps, where a negative figure is optimism:

====== ===================== ===================== =============
Corner Setup, inputs         Setup, outputs        Hold, all
====== ===================== ===================== =============
SS     -0.3 to +11.2         +0.1 to +4.3          -2.9 to +12.5
TT     -0.1 to +5.2          +0.1 to +4.4          -3.2 to +9.3
FF     -0.2 to +4.3          +0.1 to +4.7          -3.7 to +7.6
====== ===================== ===================== =============

Of the 1,764 arcs of each corner, 1,131 at SS, 1,200 at TT and 1,334 at FF are within 0.2 ps.
The extremes at SS are these::

    port,direction,side,block_ps,model_ps,model_pessimism_ps
    idx_index[34],input,late,991.9,980.7,11.2
    m_axi_rready,output,early,340.8,328.3,12.5
    idx_index[129],input,early,130.9,128.0,-2.9

The setup arc of ``idx_index[34]`` is -6.9 ps in the model, where the flat path gives -19.8 ps
(143.5 ps of data, 185.6 ps of early capture latency and 22.3 ps of setup). The check fails a
port whose arc is more than 5 ps optimistic and reports pessimism without a bound. It was first
written to hold pessimism to 5 ps as well, which fails 8 arcs at SS, 1 at FF and 7 at TT, all
on the safe side. A pessimistic arc costs the top margin only, so the bound was kept on
optimism, and the figures above are given instead. A copy of the SS model with one output
arrival 20 ps early failed::

    views compare SS FAIL: idx_ready late: block 575.3 ps, model 559.6 ps

B0 and the hold arcs
--------------------

``make b0-views BUILD=build/a0r3`` wrote the views of the routed B0 of ``signoff-b0`` in the
same way. Its pin order equals that of A0, row for row. The views check failed on input hold at
every corner, by up to 6.3 ps at SS::

    views compare SS FAIL: idx_index[97] early: block 125.6 ps, model 119.3 ps
    views compare SS FAIL: 3 port arcs optimistic by more than 5.0 ps, or missing

The path of ``idx_index[97]`` showed the cause. Flat, its capture clock is derated late by 5% and
its data early by 5%, which together add about 15 ps to the hold requirement. The model's hold
arc of 138.1 ps carries neither, since the models are written without on-chip variation, and in
the wrapper the derates reach only the top's driver. The A0 models have the same fault, which
their paths happened to keep within the bound.

The integration notes now ask the top to raise the model's hold arcs by 5%
(``set_timing_derate -early -cell_check 1.05`` on the instance), and the check's wrapper does
the same. The setup arcs were left alone: raising them as well made some input setup arcs up to
4.5 ps optimistic, because a negative setup arc grows more negative. With the hold derate, the
worst optimism of any arc at any corner is:

=========== ======================= =======================
Corner      A0                      B0
=========== ======================= =======================
SS          -0.3 ps (setup)         -0.3 ps (output setup)
FF          -0.2 ps (setup)         -1.2 ps (hold)
TT          -0.1 ps (setup)         -0.3 ps (hold)
=========== ======================= =======================

Both checks passed (``views check PASS``). The derate is a fixed share, so a port whose hold arc
gains more than 5% from the block's variation can still read optimistic; the check bounds that
at 5 ps for these two layouts only.

Not checked
-----------

The reset ports are bounded by ``set_max_delay -ignore_clock_latency``, which a model cannot carry
as such. Their tightest arcs, to the gated handshake outputs, agree within 4.2 ps, but the arcs to
the reset synchronizers are not compared (the SS model gives ``core_rst_n`` a setup arc of
-492.8 ps). No view of the shift mode was written. The abstract has not been placed or routed
in a top, and the GDS was not compared with it. The kit has one set of extraction rules, so the
three SPEF files hold the same parasitics. M8 and M9 carry only the supply straps, whose
resistance the extraction guessed and which the SPEF does not contain, so no layer values were
set for them. Every figure through a memory rests on its typical-only view and is an estimate.