Local metal density of the chip GDS
===================================

The chip GDS passed the global densities of the kit's density deck but failed its local rule on three metals:
``M2Fil.h`` in 12 windows, ``M3Fil.h`` in 11 and ``M5Fil.h`` in 11. The rule asks at least 25% of metal and metal
fill in every 800 x 800 um window. The deck steps the windows by 400 um from the lower left corner of the die and
adds a row and a column that end on the top and right edges, so the 2,751.84 um die has 36 windows a layer.

Cause
-----

The windows were measured on a GDS built by ``flow/gds.py`` from the final DEF, in cells of 100 um. Inside the
SRAMs Metal2 and Metal3 cover 38 to 44% and the windows over them pass. The low cells lie over the hub and the
channels between the banks, where the router leaves 10 to 15% of Metal2 and Metal3 and the kit's fill adds about
1%. The kit's filler places 3.5 um squares (4 um on Metal3 to Metal5) and then 1 um squares, on a fixed grid with
1.5 to 2 um between them and 0.42 um from the drawn metal. Between routed wires the free channels are narrow and
run along the routing direction, and they rarely hold such a square on that grid. Metal5 is low over the SRAMs
as well (25 to 33% with 3 to 10% of the kit's fill), because the SRAMs draw nothing on it and the drawn Metal5
above them leaves the same narrow gaps. The filler offers no other spacing or shape in batch mode.

Fix
---

``flow/gds.py`` now keeps the kit's fill and then adds fill of its own on Metal2 to Metal5 (``fill_metal`` in
``flow/gds_fill.py``). The die is worked in tiles of 100 um, and a tile gets fill only where its metal with the
kit's fill covers less than 30%, which keeps the global densities well under their 60% limit. The fill shapes are
1 x 4.5 um bars along the routing direction, then across it, then 1 um squares, placed with the fill pattern's
origin chosen for each free polygon. Each shape sits in a box 0.21 um larger on every side, so the shapes keep
0.42 um from each other. The free area keeps 0.42 um from the layer's drawn, pin, nofill and slit shapes and from
the kit's fill, 1 um from TRANS, 2 um from the seal ring, and stays outside every SRAM and pad cell that draws on
the layer itself. The SRAMs draw nothing on Metal5, so they take fill on Metal5 only. Metal1 keeps the kit's fill
alone, since its lowest window is at 31.9%.

The added fill is 684,278 shapes: 134,803 on Metal2, 133,245 on Metal3, 192,249 on Metal4 and 223,981 on
Metal5. It adds about eight minutes to the GDS, which took about eight before.

Results
-------

The windows were measured with the project's own script on the GDS and the counts agree with the kit's deck, which was
run with ``run_drc.py --density_only`` on 4 threads (about 12 minutes before and 8 after).

.. list-table:: Local and global metal density, before and after
   :header-rows: 1

   * - layer
     - windows under 25%, before and after
     - lowest window, before and after
     - highest window after (limit 75%)
     - global, before and after (limit 60%)
   * - Metal1
     - 0 and 0
     - 31.91% and 31.91%
     - 45.35%
     - 41.03% and 41.03%
   * - Metal2
     - 12 and 0
     - 21.36% and 29.83%
     - 43.64%
     - 35.16% and 39.44%
   * - Metal3
     - 11 and 0
     - 23.20% and 32.07%
     - 55.71%
     - 43.25% and 48.36%
   * - Metal4
     - 0 and 0
     - 27.09% and 37.62%
     - 57.38%
     - 45.11% and 52.12%
   * - Metal5
     - 11 and 0
     - 20.45% and 36.84%
     - 57.31%
     - 42.40% and 51.98%
   * - TopMetal1
     - 0 and 0
     - 35.29% and 35.29%
     - 53.02%
     - 47.69% and 47.69%
   * - TopMetal2
     - 0 and 0
     - 28.41% and 28.41%
     - 46.11%
     - 40.74% and 40.74%

The lowest windows before were (1200, 1200) on Metal2, (1600, 800) on Metal3 and (1200, 800) on Metal5, given by
their lower left corner in um. The deck has no local rule for the top metals. Their fill is the kit's alone, so
their windows did not change.

After the fix the density deck reports no violation. The deck's fill tables (``metalnfiller``,
``topmetal1filler`` and ``topmetal2filler``) report no violation of the fill width limit of 5 um or of the 0.42 um
space from fill to metal. The deck does not check the least fill width of 1 um or the 0.42 um space between fill
shapes, so both were checked with KLayout's width and space checks on the fill of each metal layer, with no
violation. Every fill cell is placed on the 5 nm grid.

Not checked
-----------

The rest of the DRC deck (the metal rules, off-grid and antenna tables among them) was not run on the new GDS
here. The sign-off timing is extracted from the DEF without fill, so the coupling of the fill to the wires over
the hub and the bank channels is not in the timing figures.

Sign-off
--------

``signoff run --only drc,lvs`` on the GDS that ``make gds`` rebuilt with this fill from the layout of commit
0ebae31 found no marker of the kit's deck with its density rules (extra rules left out, as at a release at this
size), and LVS passed all 22 items. The only failures it printed were the three pending rows for the density
rules, which then had nothing under them and were removed. The GDS build took about 16 minutes.
