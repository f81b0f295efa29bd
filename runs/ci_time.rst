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
