.. ----------------------------------------------------------------------------
.. 08-fill-density.rst    Fill for the kit's density rules
.. ----------------------------------------------------------------------------

====================================
Run 08: fill for the density rules
====================================

The first GDS (run r6) carried the kit's metal fill only, because the kit's
Activ and GatPoly fill runs flat over the whole die. The density part of the
DRC deck then failed these rules (the rest of the main deck found only the
kit's own Pad.fR markers where each bond pad meets its I/O cell, which
sign-off notes and does not count; front end and wells were clean, and LVS
passed 26 of 26 items):

.. code-block:: text

   AFil.g   Min. global Activ density 35%                   1 marker
   AFil.g2  Min. Activ coverage of any 800 x 800 um window  1 marker
   GFil.g   Min. global GatPoly density 15%                 1 marker
   M1Fil.h to M5Fil.h  Min. metal and fill coverage of any
            800 x 800 um window 25%                         43 markers

A second try with the kit's Activ and GatPoly fill grew to 22 GB in 13
minutes without ending, on a machine shared with other jobs, and was
stopped. Measured on the r9 GDS, Activ covered 31.2% and GatPoly 13.3% of
the die; the kit's metal fill left the centre's windows at 13 to 18% on
Metal2 to Metal5, because it fills 1 um squares at 1.5 to 2 um spacing and
the routing there leaves few gaps that size.

The fixes, each measured before the next:

1. The plain fillers were replaced by decap cells where they fit, which
   carry more Activ and GatPoly (run r11). GatPoly rose only to 13.8%.
2. flow/fill.py fills in 200 um tiles. Activ squares of 3.4 um go where no
   cell stands, 1.5 um clear of every outline, and each carries a GatPoly bar
   with a 0.2 um end cap. Metal fill on Metal1 to Metal5 takes every free
   part at least 1 um wide, 0.43 um from the layer's metal, cut by 0.43 um
   gaps into pieces of at most 4.57 um, and shrinks the pieces where a tile
   would pass half metal. The kit's fill still serves TopMetal1 and
   TopMetal2.

The figures below are from the same routed chip (r11), by a tiled
measurement of drawing plus fill; the windows are 800 um squares stepped by
400 um.

===========  ============  ===================  ==================  ===========
Layer        Kit's fill    Squares (own fill)   Polygons (own fill) Limits
===========  ============  ===================  ==================  ===========
Activ        31.2%         37.5%                37.5%, window 27.7  35 to 55%
GatPoly      13.3%         13.8%                15.6%, window 8.5   15% least
Metal1       39.3%         47.1%                44.9%, window 34.7  35 to 60%
Metal2       37.5%         45.2%, window 21.9   44.8%, window 34.8  25% window
Metal3       44.0%         51.1%, window 24.1   49.8%, window 36.5  25% window
Metal5       42.8%         55.2%                52.5%, window 42.7  75% window
===========  ============  ===================  ==================  ===========

The GatPoly bar was then widened from 1.4 to 2.0 um. On the GDS of run r12
(``make gds``, the same chip rebuilt from the placed database) GatPoly covers
16.3% of the die, and every other figure is as in the last column.

Sign-off's DRC on r12 then passed every density rule and failed on the fill
alone:

.. code-block:: text

   FAIL  drc  3 of 11 items passed
     fail rule/metal2_filler_Offgrid: 299907 of '3.1 metal2_filler_Offgrid ... drawing grid of 5 nm'
     fail rule/M3Fil.c: 4 of 'Min. Metal3:filler space to Metal3 is 0.42 um' at (172.75, 2494.33) ...

The cut follows the wires' own coordinates, some of which lie off the 5 nm
grid, and the four markers per layer sit in the pad ring's corner cells,
whose metal runs at 45 degrees. The pieces are now snapped to the grid (the
clearance has 10 nm to spare) and the corner cells take no metal fill.
