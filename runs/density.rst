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

4 Release 1.1: TopMetal1 of the ECO
===================================

The ECO's TopMetal1 stood 0.65 points below the frozen design's although
the ECO changes no supply strap. Both GDS files hold the same 874,527 um2
of strap and pin shapes on TopMetal1; the difference is signal wiring. The
frozen design routes 30,046 um of signal wire on TopMetal1 in 386
segments, and the ECO 15,674 um in 180, because the ECO's rerouted nets
went to lower layers. At 1.64 um of width that is 49,300 and 25,700 um2 of
wire, 0.64 points of the die, and the GDS of each design holds exactly the
TopMetal1 that its DEF routes. It is no fault of the ECO's GDS, so nothing
was changed for it; the fill of release 1.2 brings both designs above 35%.

5 Release 1.2: the filled GDS
=============================

5.1 Runs
--------

From release 1.2 the block is handed off filled (``runs/fill.rst``), and
``make signoff`` runs the density variants on the filled GDS of both
designs once the frozen design's whole sign-off has ended, beside the rest
of the ECO's, each with its own folder
(``build/signoff/density_onagadori_dsp`` and
``build/signoff/density_onagadori_dsp_eco``). The figures below come from
the clean-checkout runs of commits ``c4dfc75`` and ``8b3e628``, which gave
the same figures (``runs/release12_signoff.txt``);
``runs/density12_onagadori_dsp.txt`` and ``runs/density12_onagadori_dsp_eco.txt``
are the tables that ``make density-tables`` made from them. The main rules of
the deck passed in every run, with the fill in, and the figures of the
frozen design equal those of a trial on the working build.

5.2 Results
-----------

The table gives each rule's figure on the GDS of release 1.1 (section 2)
and on the filled GDS of release 1.2, in percent of the die.

============= ============== ================== ================== ================== ==================
Rule          Limit          Frozen, 1.1        Frozen, 1.2        ECO, 1.1           ECO, 1.2
============= ============== ================== ================== ================== ==================
AFil.g        Activ, 35-55   33.48 miss         36.03 pass         34.41 miss         36.94 pass
GFil.g        GatPoly, 15    19.07 pass         20.61 pass         18.49 pass         20.02 pass
M1.j, M1.k    35-60          30.38 miss         44.68 pass         31.53 miss         44.63 pass
M2.j, M2.k    35-60          16.85 miss         35.91 pass         17.50 miss         34.40 miss
M3.j, M3.k    35-60          20.99 miss         36.06 pass         21.74 miss         34.31 miss
M4.j, M4.k    35-60          20.67 miss         41.49 pass         20.87 miss         38.83 pass
M5.j, M5.k    35-60          11.91 miss         32.92 miss         11.85 miss         31.06 miss
TM1.c, TM1.d  25-70          25.23 pass         36.86 pass         24.58 miss         35.62 pass
TM2.c, TM2.d  25-70          0.00 miss          0.00 miss          0.00 miss          0.00 miss
============= ============== ================== ================== ================== ==================

Every window rule passes in both designs on the filled GDS: AFil.g2 and
AFil.g3, and M1Fil.h to M5Fil.h with their maxima. Sign-off reports a
window only where it misses, so the least window of Metal2 to Metal5 is
given by ``make density-windows``, which adds the fill inside each window
(read from the filled DEF) to the drawn area that section 2's runs
reported for it (``runs/density_windows_drawn_*.tsv``). The table lists
the least window of each layer, in percent.

======== ================================ ================================
Layer    Frozen design                    ECO
======== ================================ ================================
Metal2   28.34 (x 800-1,600, y 400-1,200) 26.18 (x 800-1,600, y 400-1,200)
Metal3   27.45 (x 800-1,600, y 400-1,200) 25.46 (x 1,200-2,000, y 400-1,200)
Metal4   28.84 (x 800-1,600, y 400-1,200) 25.08 (x 800-1,600, y 400-1,200)
Metal5   28.85 (x 400-1,200, y 720-1,520) 26.72 (x 800-1,600, y 400-1,200)
======== ================================ ================================

Metal1 and Activ met their window rules before the fill and only gained;
their least windows were not computed. Nothing is too dense.

5.3 What misses and why
-----------------------

- TM2.c, both designs, 0.00%: TopMetal2 belongs to the chip (block
  specification, section 9.4), and the block draws neither wires nor fill
  on it.
- M5.j, both designs, 32.92% and 31.06%: the project keeps fill out of the
  ten SRAM outlines, which cover 25.6% of the die and hold no Metal5 of
  their own. Without the keep-outs around near-critical wires the frozen
  design reached 32.95%, so the SRAM keep-out alone holds Metal5 below
  35%. That keep-out is not the kit's: the SRAMs' datasheets give their
  metal usage as up to Metal4, their abstracts obstruct Metal1 to Metal4
  only, and nothing in their documentation forbids metal above them. The
  base designs keep their release 1.2 fill, and the derivative fills Metal5
  and TopMetal1 over its SRAMs.
- M2.j and M3.j, ECO only, 34.40% and 34.31%: the ECO keeps fill away from
  the wires of its 18,045 near-critical nets, which fill would cost up to
  240 ps (``runs/fill.rst``, section 3). The frozen design, with 1,348 such
  nets, passes both at 35.91% and 36.06%.

Each of these is a global rule, which the kit applies to the whole chip,
and each window over the block passes. The chip meets them once its own
area carries enough density: for Metal5, with the block taking a share
``b`` of the chip, the rest of the chip needs (35 - 31.06 ``b``)/(1 - ``b``)
percent, 36.7% at ``b`` = 0.3. The misses stand in ``signoff/pending`` as
open rows of the density runs, two for the frozen design and four for the
ECO.
