.. ============================================================================
.. density.rst : the kit's density rules on both designs
.. ============================================================================

==========================================
Run Record: Density of the Handed-Off GDS
==========================================

1 Runs
======

Sign-off's DRC notes on every run that density is not checked, and the
specification sets no density limit for the block. The kit's density rules
were therefore run once on each design's GDS as it is handed off, with the
density variants of the sign-off configurations, which switch the density
rules on and the kit's extra rules off::

    signoff run signoff/onagadori_dsp_density.toml --only drc \
        --out build/signoff/density_onagadori_dsp
    signoff run signoff/onagadori_dsp_eco_density.toml --only drc \
        --out build/signoff/density_onagadori_dsp_eco
    make density-tables

The frozen design's run read the GDS of the working build, whose routed
DEF equals that of release 1.0 and that of the release 1.1 run byte for
byte (2026-12-20 23:17 to 2026-12-21 00:10 UTC; DRC 3,190 s). The ECO's run read the
GDS of a trial build of the release 1.1 repair from the same frozen
database, whose routed DEF equals that of the release 1.1 run byte for
byte (2026-12-20 23:52 to 2026-12-21 00:56 UTC; DRC 3,868 s). The two
runs wrote to ``build/signoff/density_frozen`` and
``build/signoff/density_eco``, which were renamed as above before the
tables were made. Both runs ended
with the verdict FAIL, as expected of a block without fill: DRC failed on
the density rules alone. The main rules of the deck (590 rules with the
density ones) and the checks of the GDS against the database passed.
``runs/density_onagadori_dsp.txt`` and
``runs/density_onagadori_dsp_eco.txt`` are the tables that
``make density-tables`` made from the two runs.

2 Results
=========

Every miss is a minimum density; no rule misses by too much material, so
no rule points at a fault of the block's own.

============= ============================== ===================== =====================
Rule          Limit                          Frozen design         ECO
============= ============================== ===================== =====================
AFil.g        Activ, global, 35% at least    miss, 33.48%          miss, 34.41%
AFil.g1-g3    Activ, global at most 55%;     pass                  pass
              windows 25 to 65%
GFil.g        GatPoly, global, 15% at least  pass, 19.07%          pass, 18.49%
M1.j          Metal1, global, 35% at least   miss, 30.38%          miss, 31.53%
M2.j to M5.j  Metal2 to Metal5, global, 35%  miss: 16.85, 20.99,   miss: 17.50, 21.74,
              at least                       20.67, 11.91%         20.87, 11.85%
M1.k to M5.k  Metal1 to Metal5, global, 60%  pass                  pass
              at most
M1Fil.h, .k   Metal1, each window, 25% at    pass                  pass
              least and at most its maximum
M2Fil.h       Metal2, windows, 25% at least  miss in 18 of 18,     miss in 18 of 18,
                                             10.84 to 19.68%       11.95 to 20.42%
M3Fil.h       Metal3, windows                miss in 18 of 18,     miss in 18 of 18,
                                             16.92 to 23.27%       17.99 to 23.80%
M4Fil.h       Metal4, windows                miss in 16 of 18,     miss in 16 of 18,
                                             12.78 to 23.44%       13.06 to 23.76%
M5Fil.h       Metal5, windows                miss in 18 of 18,     miss in 18 of 18,
                                             9.87 to 17.50%        9.85 to 17.43%
M2Fil.k-M5Fil Metal2 to Metal5, windows, at  pass                  pass
.k            most
TM1.c         TopMetal1, global, 25% at      pass, 25.23%          miss, 24.58%
              least
TM1.d         TopMetal1, global, 70% at most pass                  pass
TM2.c         TopMetal2, global, 25% at      miss, 0.00%           miss, 0.00%
              least
TM2.d, LBE.i  at most                        pass                  pass
Slt.i         slots, Metal1 to TopMetal2     pass                  pass
============= ============================== ===================== =====================

The deck lays 18 windows of 800 x 800 um over the die, in steps of 400 um
with the last row and column at the die's edge.

3 What it takes
===============

- Too much material: none, in either design.
- Too little: Activ and Metal1 to Metal5 need fill over the block's free
  area, to 35% globally and, on Metal2 to Metal5, 25% in every window.
  The largest gap is on Metal5: 11.91% against 35%, about 846,000 um2 of
  metal on the frozen design. TopMetal1 misses by 0.42 points in the ECO,
  0.65 points below the frozen design (the cause was not looked into),
  and stands 0.23 points above its
  minimum in the frozen design: it needs fill in the ECO and may take it
  in both. TopMetal2 is the chip's layer and is filled with the chip.
- Where: ``doc/integration.rst``, section 8, gives the places where the
  block forbids fill (inside the ten SRAM outlines, on every layer up to
  TopMetal1, and the pin window along the south edge on Metal2 to
  Metal4).

The block is not filled here. The decision is that chip integration fills
it together with the chip, with the kit's fill rules, so that the windows
that straddle the block's edge are filled once. Fill beside the block's
wires adds capacitance that its timing views do not hold, which the
integration notes say.
