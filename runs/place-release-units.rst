Placement of the units in release 1.0
=====================================

The floorplan section of the specification placed each bank's logic at the mouth of its
channel and kept the crossbar's region clear, but the placement script has no region, bound or
blockage, and the hot spot record found the logic of banks 1 and 3 far west of their memories.
This record measures where the placer put each unit in the layouts of release 1.0 (commit
9c8cd4e, run record *Sign-off of release 1.0*), so that the specification can describe the
placement that the flow makes.

``flow/unit_places.py`` reads a DEF, gives every cell the unit whose registers or memories its
output reaches first (the sink unit of ``flow/unit_map.py``), and prints the median and the middle
80% of each unit's cell centres, the nets that each bank's cells share with other units, and the
cell area of the channels, gaps and band over the area that the macros leave free, taps
included and halos not subtracted. It was run on the placed and on the routed DEF of each
revision, copied from the release build::

    openroad -no_init -no_splash -exit -python flow/unit_places.py --platform $FLOW_HOME/platforms/asap7 \
      --def <release build>/glb/final/glb.def

with ``glb/place/4_place.def``, ``b0/glb/final/glb.def`` and ``b0/glb/place/4_place.def`` in the
other three runs. Each took about 20 s.

Units of the routed A0
----------------------

The routed A0 gave these lines (the registers column is the median of the cells that keep their
unit's name)::

    bank0 channel x 34.3 to 64.3, y 134.6 to 181.4, mouth at x 49.3, y 134.6
    bank1 channel x 191.6 to 221.6, y 134.6 to 181.4, mouth at x 206.6, y 134.6
    band y 47.9 to 134.6, gaps x 97.6 to 158.3
      u_result   9382   2297.4  x 223.1 (179.9 to 247.4)  y  91.7 ( 69.5 to 120.0)  registers 4910 at x 225.4 y  92.2
      u_xbar     7699    961.1  x 159.7 ( 73.5 to 184.3)  y  62.8 ( 46.6 to 131.6)  registers  275 at x 167.2 y  82.8
      u_bank0    4173    630.2  x  59.0 ( 37.0 to 139.6)  y 107.9 ( 80.9 to 132.9)  registers  815 at x  57.3 y 105.2
      u_bank1    3745    583.0  x  75.3 ( 55.9 to 197.1)  y  94.4 ( 80.9 to 109.2)  registers  815 at x  71.6 y  91.7
      u_bank2    3711    579.8  x  64.6 ( 51.0 to 116.6)  y  67.1 ( 44.4 to  80.3)  registers  815 at x  65.4 y  61.7
      u_bank3    3645    573.2  x  93.0 ( 78.9 to 196.9)  y  65.5 ( 53.6 to  78.4)  registers  815 at x  93.2 y  61.7
      u_alloc     383     52.2  x  99.5 ( 40.4 to 109.7)  y  79.2 ( 76.5 to  81.4)  registers   58 at x  99.7 y  79.5
    bank1 cells from their channel mouth: median 169.0 um, 2% within 30 um, 25% in the half of the die on the mouth's side
    bank3 cells from their channel mouth: median 129.9 um, 8% within 30 um, 23% in the half of the die on the mouth's side
    nets of bank1 shared with u_bank0 631, u_bank2 540, u_bank3 516, u_addr 301, memories 246, u_link 183, u_fill 182, scan enable 103
    nets of bank3 shared with u_bank2 551, u_bank0 531, u_bank1 516, u_addr 303, memories 188, u_link 179, u_fill 158, scan enable 83

The figures of every unit are in the table of the specification's floorplan section. The logic
of banks 0 and 2 lies by its own channel mouth (median 45 and 38 um from it, 85% and 96% of the
cells in the west half). The logic of banks 1 and 3 lies in the west band too, at a median x of
75 and 93 um, and its registers with it. Only a quarter of its cells lie in the east half.
Each bank's cells share 500 to 630 nets with the cells of each other bank and 300 to 370 with
address generation, but only 190 to 420 with their own memories. The timing-driven
placer therefore keeps the four banks together beside the allocator (median x 99.5 um), and the
tag macros of banks 1 and 3 are reached across about 130 um. The worst register path of the
release run at SS is still the result port's (``res_ready`` to ``u_result.output_beat[30]``,
+77.3 ps in mode func), so these long paths do not limit the block.

The crossbar's registers lie east of the centre, and its word select spreads over the floor of
the band, with half of its cells below y 63 um. That is the hot spot of the earlier record.

Regions
-------

========================== ========================= ========= =========== ==========================================
Region                     Box (um)                  Free um2  Utilization Largest units by cell area
========================== ========================= ========= =========== ==========================================
channel of bank 0          34.3 134.6 64.3 181.4     1,404     4.6%        crossbar 58%, bank 0 41%
channel of bank 1          191.6 134.6 221.6 181.4   1,404     17.0%       AXI side 48%, fill buffers 29%, crossbar 14%
channel of bank 2          34.3 1.1 64.3 47.9        1,404     7.9%        bank 2 65%, crossbar 34%
channel of bank 3          191.6 1.1 221.6 47.9      1,404     3.2%        crossbar 95%, bank 3 5%
band, west of the gaps     1.1 47.9 97.6 134.6       7,904     41.4%       bank 0 15%, address 14%, bank 2 13%, bank 1 13%
band, between the gaps     97.6 47.9 158.3 134.6     5,036     49.2%       link 39%, fill buffers 22%, walk 11%, crossbar 10%
band, east of the gaps     158.3 47.9 254.8 134.6    7,904     45.2%       result path 65%, crossbar 14%
north gap                  97.6 134.6 158.3 181.4    2,843     46.2%       AXI side 61%, fill buffers 30%
south gap                  97.6 1.1 158.3 47.9       2,843     6.2%        bank 2 25%, crossbar 25%, link 16%, bank 3 15%
========================== ========================= ========= =========== ==========================================

Each channel holds 13 um2 of taps. The rows of a channel stop 2 um from the memories on both
sides, so 26 of its 30 um are placeable.

Placed DEF and B0
-----------------

The placed A0 gives the same picture before the tree and the repairs. Every unit's median lies
within 1.3 um of the routed one, except those of the AXI side (6.5 um) and the crossbar (5.1 um),
which the repairs moved. The north gap fills from 41.6% to 46.2% in routing, and every other
region changes by 1.5 points or less. In the routed B0 the logic of banks 1 and 3 lies at a
median x of 84.7 and 95.8 um, and the prefetcher's at 68.4 um, beside the banks. The south gap
of B0 is 17.6% full, two thirds of it with cells of the link unit.

Not checked
-----------

The unit of an unnamed cell is the script's attribution through the netlist. A region for the
logic of each bank at its channel mouth was not tried. The only region that was tried, over the
crossbar in the hot spot record, raised the router's overflow sevenfold.
