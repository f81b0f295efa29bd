.. ============================================================================
.. ci_time.rst : wall time of CI from an empty build
.. ============================================================================

=========================================
Run Record: CI Wall Time
=========================================

1 Change
========

CI ran its six parts one after the other and took about 50 minutes, above
its aim of 30, with the mutant runs alone near 30. ``make ci`` now runs the
parts side by side in one make graph (``-j 4``): the model self-test, the
unit benches and sign-off's function checks (lock, design, bench, coverage
and mutants) beside the flow, sign-off's early run and the placed-design
checks as soon as placement is done, and the routed checks, the
equivalence proof and the four-state testbench after it. The threads are
pinned for each part: the flow's stages take 8, sign-off's function checks
4 jobs, and every own check and unit bench 2. No check left CI.

2 Run
=====

A fresh clone of commit ``bd0a8ea`` with an empty build folder and an
empty ``HOME`` ran ``.ci/run`` on 2026-12-20. A whole sign-off run and
two other flows shared the machine meanwhile (load average about 15 on
15 cores), so the times are upper bounds. The parts ended as below.

========================================== =============== ==============
Part                                       Ended after     Result
========================================== =============== ==============
synthesis to placement                     3 min 23 s      pass
floorplan check and its bad cases          3 min 47 s      pass
sign-off early run (placed DEF)            about 6 min     partial, pass
clock trees                                10 min 51 s     pass
routing, repair, final database            14 min 47 s     pass
sign-off lock, design, bench, coverage,    about 14 min    pass
mutants
routed check, its bad cases, equivalence   18 min 25 s     pass
whole CI                                   18 min 25 s     exit 0
========================================== =============== ==============

The clock tree stage took 7.5 minutes here, against 4.5 in a flow that ran
alone, so on an idle machine CI should end in about 15 minutes. The
mutant check took 826 s of the 14 minutes of sign-off's function checks.

3 Both Designs
==============

CI now runs the derivative ``onagadori_dsp_l4`` as a level of its own
beside the block: the same parts on its design file and into its own
folders (``make DESIGN=l4 ci-design``), with the check of its generated
top and of its routed design against the updated kit's banned cells.

A fresh clone of commit ``354b066`` with an empty build folder and an
empty ``HOME`` ran ``.ci/run`` on 2026-12-21 from 18:35 to 18:54 UTC, with
nothing else running on the machine. Memory was logged every 30 s. The
results are below.

=================================== ====================================
Figure                              Value
=================================== ====================================
wall time                           1,138 s (18 min 58 s), exit 0
peak memory in use                  18.7 GB (18:44:48), of 48.3 GB
mutant check, block                 706 s
mutant check, derivative            682 s
routed check and equivalence        18 of 18 and equal, in each design
=================================== ====================================

CI stays inside its aim of 30 minutes with both designs. The log gives no
time for the other parts.

A second run, of commit ``353a8d5``, where the derivative's flow fills its
routed design and repairs with the fill's extraction before check_flow and
the equivalence proof, took 1,357 s (22 min 37 s) from 22:15 to 22:38 UTC,
exit 0, with 18.2 GB of memory at its peak. A whole sign-off's last deck
shared the machine for its first minutes.

A run of commit ``6e00853``, with the port fault mends, their bench steps
and ``bench-faults-selftest`` in both designs, took 687 s (11 min 27 s)
from an empty build with an empty HOME (``.ci/run`` in a fresh clone,
21:57 to 22:09 UTC on 2026-12-22), exit 0. The machine was otherwise idle,
which the earlier runs were not. Its memory was not logged.
