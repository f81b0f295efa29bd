.. ============================================================================
.. fill.rst : fill of both designs and their timing with it
.. ============================================================================

====================================
Run Record: Fill and Timing With It
====================================

1 Stage
=======

Both designs are filled after their last routed stage, the frozen design
from ``10_final`` and the ECO from ``eco_final``, so that no routing or ECO
step has to work round fill. No cell, net, wire or via changes, and the
netlists stay those of release 1.1. For each design ``make`` runs these
steps, and every figure below comes from the clean-checkout runs of commits
``c4dfc75`` and ``8b3e628``, which gave the same fill, tables and slacks
line for line (``runs/release12_signoff.txt``), unless it names another
run.

1. The design without fill is timed in each mode at each corner
   (``flow/fill_timing.tcl``), and ``scripts/fill_keepout.py`` turns the
   near-critical wires into keep-out rectangles (section 3).
2. The metal fill goes into the routed database (``flow/fill.tcl``), which
   is extracted again with it (``11_fill``, ``eco_fill``).
3. KLayout streams the filled DEF out with the cells' layouts, and the
   fill goes into the design's top cell (``flow/gds_merge.py``).
4. The kit's fill generator adds Activ and GatPoly fill outside the cells,
   tile by tile (``flow/fill.py``).

Sign-off, DRC, LVS and the views read the filled DEF and GDS. The stage took
5 to 6 minutes a design on 8 threads. Its logs give the fill per layer,
which the table lists in um2 and in percent of the die.

========== ==================== ====================
Layer      Frozen design        ECO
========== ==================== ====================
Activ      93,301 (2.55%)       92,734 (2.53%)
GatPoly    56,497 (1.54%)       56,154 (1.53%)
Metal1     523,987 (14.30%)     480,379 (13.11%)
Metal2     698,307 (19.06%)     619,067 (16.89%)
Metal3     552,033 (15.06%)     460,651 (12.57%)
Metal4     763,045 (20.82%)     658,014 (17.96%)
Metal5     770,083 (21.01%)     704,199 (19.22%)
TopMetal1  426,000 (11.63%)     404,525 (11.04%)
TopMetal2  none                 none
========== ==================== ====================

.. image:: ../doc/onagadori_dsp_filled_metal4.png
   :width: 640

Metal4 of the filled frozen design, wires and fill in one colour (``make
picture``, drawn from the filled DEF of the clean-checkout run of commit
``8b3e628``); no fill lies in the SRAM outlines.

2 Generator
===========

The kit's own generator and the flow's density fill with the platform's
rules were tried first, on the frozen design's routed database in trials
on the working build. The table gives the fill that each added, in
percent of the die, with the SRAM outlines kept free; the drawn windows of
Metal2 to Metal5 stood at 10 to 24% against the kit's minimum of 25%.

============ ================ ================ ========================
Layer        Platform rules   Kit's generator  Kit's rule values,
             (2 x 5 um, 1 um                   1 to 5 um shapes
             from wires)                       (this stage, no
                                               keep-outs)
============ ================ ================ ========================
Metal1       3.07             2.33             13.46
Metal2       4.44             3.28             18.56
Metal3       4.71             2.08             14.62
Metal4       7.24             2.97             20.74
Metal5       16.62 (SRAMs in) 3.24             21.04
TopMetal1    0.16             0.00             13.74
============ ================ ================ ========================

Neither installed choice reaches the window minimum. The platform's shapes
keep 1 um from every wire and need 14.8 um on TopMetal1, where the straps
leave gaps of 12.4 um. The kit's generator steps fixed squares of 1 and 3.5
to 4 um over the die, which the routed block's gaps rarely take, and its
TopMetal1 shape never lined up with the gaps between the straps. The
metal fill is therefore the flow's density fill given the kit's fill rules
(``flow/fill_rules.json``): shapes of 1 to 5 um in sixteen sizes at 0.42 um
from each other and from other metal (MxFil.a1, MFil.a2, MxFil.b, MFil.c),
and on TopMetal1 5 and 10 um shapes 3 um apart and 3.05 um from other metal
(TM1Fil.a, TM1Fil.a1, TM1Fil.b, TM1Fil.c, with the 0.05 um that the kit's
generator adds). Without keep-outs this fill passed every density rule of
the frozen design but Metal5's global minimum (32.95%) and TopMetal2's,
with no other DRC marker (``signoff run signoff/onagadori_dsp_density.toml
--only drc``, trial of the working build, 1,881 s).

The kit's generator still draws the front-end fill, which the flow's fill
does not. It runs from where the kit installs it, with its metal steps off,
on 32 tiles of 301 x 380 um. Each tile holds the drawn front-end shapes
within 6 um, a frame of EdgeSeal whose hole is the tile (the generator
fills only inside a seal ring), and no-fill markers over every instance
outline and over the SRAMs grown by 1 um. Front-end fill may not lie over a
cell, and the rows of cells and fill cells cover 2.46 mm2 of the 2.73 mm2
outside the SRAMs, so it lies only in the 10 um margin between core and
die and in the channels beside the SRAMs.

3 Keep-outs
===========

Fill stays 1 um or more from the ten SRAM outlines (0.6 um and the fill's
spacing), out of the pin window on Metal2 to Metal4 (x 742 to 1,670 um,
y 0 to 5 um), 1 um inside the die and off TopMetal2. The same stage keeps
it away from the wires of paths near their limit. Without that, the fill
cost the frozen design's worst setup path 61 ps and other endpoints up to
236 ps by the flow's timing, and in the ECO it turned the setup slack of
the pointer file's clock gate enable
(``u_core.u_pointer_file.g_pointer[5].u_clock_gate.u_gate/GATE``) from
+0.044 to -0.028 ns when only the wires' own layer was kept clear.

The near-critical nets are every net on a path within 0.5 ns of failing
setup at the slow corner or 0.1 ns of failing hold at the typical or fast
corner, in the design's own timing without fill, with the clock branches
to the registers of those paths. Listing only each endpoint's worst path
was not enough, because the fill then made another path to the same
endpoint the worst. The fill keeps its spacing from rectangles around their
wires, which the stage draws as the wires of a scratch net and removes
after the fill; a pass afterwards finds no fill inside them. Each design
keeps the fill as far away as its density windows allow.

============================== ====================== ======================
Keep-out                       Frozen design          ECO
============================== ====================== ======================
Near-critical endpoints, nets  265, 1,348             2,056, 18,045
Fill on the wire's layer       1.02 um or more        0.62 um or more
Fill off the layers next to    the nets of every      the nets of setup
the wire (0.42 um beyond it)   such path              paths within 0.25 ns
                                                      and hold within 0.05
Least window after fill        Metal3, 27.5%          Metal4, 25.1%
============================== ====================== ======================

The ECO's kit update raised the wire capacitance, so nearly eight times as
many of its endpoints lie within 0.5 ns. With the frozen design's keep-outs
its Metal4 fell to 23.5% in a window at the centre of the die, and with the
layers next to its paths kept free only within 0.15 ns, a path to
sign-off's second worst setup endpoint lost 30 ps.

4 Timing with the fill
======================

4.1 What sign-off reads
-----------------------

Sign-off reads the DEF of ``[files]`` into a fresh database
(``layout/export.tcl`` of its run) and extracts it with the open
extraction and the kit's rules (``parasitics/CORNER.tcl``). That extraction
leaves fill out: on the frozen DEF with 167,295 fill shapes it wrote the
same SPEF as on the DEF without fill, apart from the header, and
sign-off's slack check on the filled DEF gave setup +0.10945 ns and hold
+0.026101 ns, release 1.1's figures (trial of the working build,
``--only routing,placement,antenna,slack``). Sign-off's timing of both
designs therefore holds no fill.

4.2 Method
----------

The flow's extraction reads the fill of the database. On the frozen design
the summed net capacitance is 983.72 pF without fill and 1,036.82 pF with
it (+5.40%); with the same shapes tied to VSS it is 1,066.82 pF (+8.45%), so
the extraction does not take the fill as grounded. How it couples the
floating shapes is not stated in its help and was not measured against
another extractor. Each design's SPEF without and with fill, scaled for
the corners as the flow scales them, is timed in one session for each mode
and corner with that corner's views (``flow/fill_timing.tcl``), and
``scripts/fill_timing.py`` compares them endpoint by endpoint. Its limits
are positive slack with fill everywhere, and no endpoint that ends within
0.3 ns of failing setup or 0.1 ns of failing hold losing more than 10 ps.
After the sign-off runs it adds sign-off's five worst setup and hold paths,
each with the change that the fill makes at its endpoint, which is an
estimate of sign-off's slack with the fill.

4.3 Results
-----------

The tables give the worst slack in ns by the flow's timing, without and
with fill.

Frozen design:

====== ====== ============ ============ ======= ============ ============ =======
Mode   Corner Setup        Setup with   Change  Hold         Hold with    Change
              without fill fill                 without fill fill
====== ====== ============ ============ ======= ============ ============ =======
func   slow   +0.1464      +0.1394      -7.0 ps +0.1869      +0.2012      +14.3 ps
func   typ    +2.3537      +2.2829      -70.8   +0.0969      +0.1094      +12.5
func   fast   +3.2063      +3.1632      -43.1   +0.0401      +0.0459      +5.8
shift  slow   +17.1330     +16.9632     -169.8  +0.1869      +0.2012      +14.3
shift  typ    +19.6102     +19.5151     -95.1   +0.0969      +0.1094      +12.5
shift  fast   +21.0687     +21.0158     -52.9   +0.0401      +0.0459      +5.8
====== ====== ============ ============ ======= ============ ============ =======

ECO:

====== ====== ============ ============ ======= ============ ============ =======
Mode   Corner Setup        Setup with   Change  Hold         Hold with    Change
              without fill fill                 without fill fill
====== ====== ============ ============ ======= ============ ============ =======
func   slow   +0.0329      +0.0275      -5.4 ps +0.2003      +0.1855      -14.8 ps
func   typ    +2.2281      +2.1383      -89.8   +0.0842      +0.1060      +21.8
func   fast   +3.1248      +3.0688      -56.0   +0.0558      +0.0526      -3.2
shift  slow   +17.4664     +17.2999     -166.5  +0.2003      +0.1855      -14.8
shift  typ    +19.8078     +19.7227     -85.1   +0.0842      +0.1059      +21.7
shift  fast   +21.2180     +21.1605     -57.5   +0.0558      +0.0526      -3.2
====== ====== ============ ============ ======= ============ ============ =======

Every slack stays positive with the fill in both modes at every corner.
The flow's own slack without fill differs from sign-off's (the frozen
design's setup +0.146 ns against sign-off's +0.109 ns), so the change
matters more than the level. Of 37,531 endpoint checks of the frozen
design, 1,854 lose more than 10 ps, the most 219 ps, and every one of them
keeps at least 0.36 ns of setup or 0.19 ns of hold.

Sign-off's five worst setup paths at the slow corner and hold paths at the
fast corner, each with the change that the fill makes at its endpoint by
the flow's timing, estimate sign-off's slack with the fill (``make
fill-estimates`` after the whole runs; the full lists are at the end of
``runs/fill_timing_*.txt``). The table gives the worst of each design.

============ ======================================================= ======== ======= ========
Check        Endpoint                                                Sign-off Change  Estimate
============ ======================================================= ======== ======= ========
Frozen setup ``u_core.e1_int_b_q[40]``                               +0.1094  -7.0 ps +0.1024
Frozen hold  ``u_core.u_vector_regfile.g_register[9].value_q[28]``   +0.0261  +5.8 ps +0.0319
ECO setup    ``u_core.u_pointer_file.g_pointer[5].u_clock_gate``     +0.0255  -10.8   +0.0147
ECO setup    ``u_core.e1_int_a_q[40]``                               +0.0269  -12.8   +0.0141
ECO hold     ``u_io.u_in1.data_q[13]``                               +0.0390  -3.2    +0.0358
============ ======================================================= ======== ======= ========

Each estimate takes the endpoint's change, which may come from another path
than sign-off's, so it bounds rather than repeats sign-off's path. Every
estimate of the twenty paths stays positive.

4.4 Paths that moved most
-------------------------

The five checks that the fill moved most are setup paths at the slow
corner with 0.84 to 1.0 ns to spare, outside the keep-outs' reach. Their
long nets gained 2 to 14 fF each, with fill beside them and over and under
them; ``runs/fill_timing_onagadori_dsp.txt`` and
``runs/fill_timing_onagadori_dsp_eco.txt`` list every net of each path
with its capacitance before and after and the fill next to it. The table
gives the first of each design and three of its nets.

================================================= =============== ======================================
Endpoint (func, slow)                             Slack, ns       Nets: capacitance, fF (fill shapes
                                                                  within 1 um, fill over and under)
================================================= =============== ======================================
Frozen: ``u_core.e1_q[310]``                      0.967 to 0.748  ``clknet_6_6_0_clk`` 106.1 to 117.5
                                                                  (71, 58.9 um2); ``net19767`` 72.9 to
                                                                  79.9 (97, 30.4 um2); ``net38121``
                                                                  44.3 to 48.8 (21, 20.5 um2)
ECO: ``accumulator[43]`` of                       0.920 to 0.690  ``clknet_leaf_3_clk`` 187.0 to 200.9
``u_core.u_mac1.g_lane[1].u_lane``                                (129, 230.1 um2); ``clknet_5_2_0_clk``
                                                                  87.4 to 98.6 (62, 45.3 um2);
                                                                  ``net37549`` 33.4 to 39.5 (52, 31.1 um2)
================================================= =============== ======================================

4.5 Misses
----------

The frozen design meets the aim of section 4.2: no endpoint that ends
within 0.3 ns of failing setup or 0.1 ns of failing hold loses more than
10 ps. The ECO misses it. Of its 37,755 endpoint checks, 3,662 lose more
than 10 ps, and 423 of those are setup endpoints at the slow corner that
end within 0.3 ns: they lose up to 225.5 ps
(``u_core.i_q[371]``, +0.289 ns left), and the least slack left is
+0.033 ns at the pointer file's clock gate enable, which lost 10.8 ps. The
keep-outs that would hold them below 10 ps cost the ECO's Metal4 its 25%
in a window (section 3), so the miss stands in ``signoff/pending``
(``fill_timing_eco``) and the check fails in every run.

Where the ECO's loss goes was measured afterwards (``make fill-cause``, on
the build of the clean-checkout run of commit ``8b3e628``;
``runs/fill_cause_onagadori_dsp_eco.txt``). The worst setup path to each
of the 423 endpoints was timed again without and with the fill, by the
same extraction and timer at the slow corner, and each change of slack was
split into the launch clock's arrival, the data path's delay and the
required time. Summed over the endpoints, the fill costs 11.67 ns of
slack: the data paths 14.61 ns and the launch clocks 1.54 ns, while the
capture clocks arrive 4.45 ns later and give that back. The loss is
therefore in the data wires, not in the clock tree. 239 of the endpoints
(8.34 ns of the loss) began 0.25 to 0.5 ns from failing, where the ECO
keeps fill off the wire's own layer only; 183 (3.11 ns) began within
0.25 ns, where the layers next to the wire are kept clear as well; one
began at +0.514 ns, outside every keep-out, and lost the most
(``u_core.i_q[371]``, 225.5 ps, 201 ps of it in its data path). The cause
is the fill above and below the data wires of the band from 0.25 to
0.5 ns, which the frozen design keeps clear and the ECO does not.

Keeping the layers next to the wire clear for the data nets alone, without
their clock branches (which gain from the fill), was then tried on the
same build: ``scripts/fill_keepout.py --stack-data-setup`` with the ECO's
other options, the fill stage into a scratch folder and ``make
density-windows``' script on the result. No reach held every window:

============ ============== ====================== ======================
Data reach   Nets with the  Least Metal4 window    Least Metal3 window
             layers next to
============ ============== ====================== ======================
(release)    7,317          25.08                  25.46
0.35 ns      11,561         24.64                  25.11
0.45 ns      15,647         24.14                  24.77
0.55 ns      19,403         23.57                  24.34
============ ============== ====================== ======================

The window at x 800 to 1,600 um, y 400 to 1,200 um binds in each, so the
trade of section 3 stands and the miss stays listed. The trials' timing
was not measured, since none could be released.

5 Not done
==========

- Sign-off's own timing holds no fill; the figures with fill are the
  flow's, and sign-off's slack with fill is the estimate of section 4.3.
- The flow's model of floating fill was not compared with a field solver
  or another extractor.
- The chip's fill around the block and its TopMetal2 fill over it are not
  in any figure here.
