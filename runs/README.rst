.. ============================================================================
.. README.rst : table of implementation runs
.. ============================================================================

==========================
Onagadori-DSP Run Table
==========================

Each run that decided something is listed below with the commit it was
built from, and has a record in this folder. Slacks are in ns at the slow
corner in ``func`` (hold at the fast corner), and the area is the
standard-cell area.

========== ========= =================== ======= ========= ======= ========= ===== ============ =============================
Commit     LANES     Stage reached       WNS     TNS       Hold    Overflow  DRC   Area (mm2)   Record
========== ========= =================== ======= ========= ======= ========= ===== ============ =============================
00ed0ca    4, 3, 2   synthesis           --      --        --      --        --    1.60 (L=4)   ``lanes_sizing.rst``
========== ========= =================== ======= ========= ======= ========= ===== ============ =============================
