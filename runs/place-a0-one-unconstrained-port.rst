Placement with one unconstrained endpoint
=========================================

The placement stage (``flow/place.tcl``) stops on unconstrained endpoints by reading the count from the report of
``check_setup -verbose``. Its pattern took only the plural form, ``There are N unconstrained endpoints``. For a
single endpoint the timer writes the singular form, so the stage went on with one output port left without an
output delay, which is the likeliest slip after a new port. Two or more were caught. The constraint check
(``make constraints-check``) already took both forms. Commit 7ae70a3 made the pattern
``There (?:is|are) (\d+) unconstrained endpoints?``. No other flow script reads this count, and the change leaves
every layout as it was.

Run
---

A clone of commit c5582cc had the new ``flow/place.tcl`` and a copy of ``constraints/glb_func.sdc`` without the two
``set_output_delay`` lines of ``idx_ready``. ``make place THREADS=4`` in its own build folder synthesized and placed
A0 and stopped at the end of the stage::

    Warning: There is 1 output port missing set_output_delay.
      idx_ready
    Warning: There is 1 unconstrained endpoint.
      idx_ready

    Error: run.tcl, 8 unconstrained endpoints: 1, listed in build/glb/place/4_place_constraints.rpt
    make: *** [mk/flow.mk:37: build/glb/place/4_place.odb] Error 1

On the same report the pattern of before matched nothing, and the new one matched ``There is 1 unconstrained
endpoint``. The clone was set up only for this run and was not kept.

``make place THREADS=8`` of A0 as it stands passed the stage, with only the two reset ports listed as inputs without
an input delay, which their set_max_delay bounds time instead:

====================== ===================== =====================
Figure                 A0 as it stands       without the delay of ``idx_ready``
====================== ===================== =====================
Stage                  passed                stopped, 1 endpoint
core_clk WNS (ideal)   +76.1 ps              +79.3 ps
Design area            24,615 um2, 54%       24,600 um2, 54%
====================== ===================== =====================

The release run of 1.5 (commit c019661) passed the placement stages of A0 and B0 with the same report, and its A0,
B0 and B1 equal the released masks (*Sign-off of release 1.5*).
