.. ============================================================================
.. worst_paths.rst : worst routed paths of both designs at releases 1.1 and 1.2
.. ============================================================================

==============================
Run Record: Worst Routed Paths
==============================

1 Source
========

``runs/worst_paths_onagadori_dsp.txt`` and
``runs/worst_paths_onagadori_dsp_eco.txt`` are the excerpts that ``make
worst-paths`` (``scripts/worst_paths.py``) made from the path reports of
the two whole sign-off runs with ``--record`` of release 1.1
(``runs/release11_signoff.txt``), whose output folders were copied when
the run ended, before the release bars' run of the same build emptied
them. The whole runs with ``--record`` of release 1.2, on the filled
layouts (``runs/release12_signoff.txt``), gave the same excerpts line for
line, and the committed files are theirs. Each gives the five worst setup paths
in ``func`` at the slow corner and the five worst hold paths at the fast
corner (``func`` and ``shift``; a path that both modes read alike is given
once), with start, end, clocks, the number of data stages, the three
largest stage delays in ns and the slack. The lines below say what limits
each path; they come from the full reports of the same runs.

2 Frozen design
===============

Setup, ``func``, slow corner. All five are the operand steer from the
instruction register ``u_core.i_q`` into the execute operand registers
``u_core.e1_int_a_q`` and ``e1_int_b_q``, the path that the plan named as
its first timing risk.

====== ========= ==================================================================
Path   Slack     What limits it
====== ========= ==================================================================
1      +0.109    ``i_q[160]`` to ``e1_int_b_q[40]``: a drive-1 ``sg13g2_nand4_1``
                 of the steer's decode drives 93 fF of wire (1.56 ns, 1.68 ns
                 slew); the kit has no stronger four-input NAND
2      +0.129    ``i_q[165]`` to ``e1_int_a_q[55]``: the same kind of NAND on 66 fF
                 (1.12 ns)
3      +0.175    ``i_q[160]`` to ``e1_int_b_q[32]``: a NAND on 86 fF (1.51 ns) and
                 an ``sg13g2_or2_1`` on 98 fF (0.64 ns)
4      +0.214    ``i_q[165]`` to ``e1_int_a_q[23]``: the NAND of path 2
5      +0.308    ``i_q[352]`` (the second slot's word) to ``e1_int_a_q[39]``: a NAND
                 on 70 fF (1.13 ns)
====== ========= ==================================================================

Hold, fast corner, both modes alike. All five are inputs with the
specification's 0 ns minimum input delay, which the constraints count
from the register nearest the mean clock arrival
(``u_io.u_mailbox_in.storage_q[5][23]``, 0.661 ns at the fast corner).
Each path is the port's input buffer alone (about 50 ps), so its slack is
set by how much later than that register its capture register is
clocked.

====== ========= ==================================================================
Path   Slack     What limits it
====== ========= ==================================================================
1      +0.026    ``scan_in[3]`` to the scan input of
                 ``u_core.u_vector_regfile.g_register[9].value_q[28]``: capture
                 clock 81 ps after the reference register's
2      +0.036    ``aud_in0_data[14]`` to ``u_io.u_in0.data_q[14]``: 77 ps later
3      +0.036    ``aud_in0_data[9]`` to ``u_io.u_in0.data_q[9]``: 77 ps later
4      +0.046    ``aud_in1_data[13]`` to ``u_io.u_in1.data_q[13]``: 68 ps later
5      +0.047    ``aud_in1_valid`` to ``u_io.u_in1.valid_q``: 56 ps later
====== ========= ==================================================================


3 ECO
=====

Setup, ``func``, slow corner. Three of the five end at the pointer file,
two at the operand steer.

====== ========= ==================================================================
Path   Slack     What limits it
====== ========= ==================================================================
1      +0.026    ``u_core.u_loop_stack.committed_q[228]`` to the clock gate of
                 ``u_core.u_pointer_file.g_pointer[5]``: 43 stages of logic into
                 the gate's enable, none over 0.39 ns; the gating check at the
                 gate comes before the gated registers' clock
2      +0.027    ``i_q[352]`` to ``e1_int_a_q[40]``: the steer, with an
                 ``sg13g2_nand4_1`` on 57 fF (0.99 ns) and two replacement
                 ``sg13g2_a221oi_1`` (0.59 and 0.36 ns)
3      +0.040    ``committed_q[228]`` to ``g_pointer[3].pointer_offset_q[2]``:
                 51 stages from the same register
4      +0.053    ``committed_q[228]`` to the clock gate of ``g_pointer[0]``, as
                 path 1
5      +0.057    ``i_q[352]`` to ``e1_int_a_q[47]``: an ``sg13g2_nand3_1`` on
                 39 fF (0.76 ns), an ``sg13g2_nor2_1`` on 45 fF (0.67 ns) and a
                 replacement ``sg13g2_a221oi_1`` (0.61 ns)
====== ========= ==================================================================

Hold, fast corner, both modes alike. All five are audio inputs, as in the
frozen design: the port's input buffer alone (now ``sg13g2_buf_2``,
about 50 to 60 ps) against the 0 ns minimum input delay, counted here from
``u_core.u_fetch_queue.g_bank[0].row_q[101]`` (0.695 ns at the fast
corner). The ECO's hold repair added no buffer on them, since its judges
read each at 50 ps or more (``runs/eco.rst``, section 7.6).

====== ========= ==================================================================
Path   Slack     What limits it
====== ========= ==================================================================
1      +0.039    ``aud_in1_data[13]`` to ``u_io.u_in1.data_q[13]``: capture clock
                 71 ps after the reference register's
2      +0.048    ``aud_in0_data[24]`` to ``u_io.u_in0.data_q[24]``: 77 ps later
3      +0.049    ``aud_in1_data[11]`` to ``u_io.u_in1.data_q[11]``: 72 ps later
4      +0.051    ``aud_in1_valid`` to ``u_io.u_in1.valid_q``: 59 ps later
5      +0.055    ``aud_in1_data[23]`` to ``u_io.u_in1.data_q[23]``: 57 ps later
====== ========= ==================================================================

For the next ECO, the setup side would first need a buffer behind the
steer's ``sg13g2_nand4_1`` cells (the kit has no larger one) and the hold
side a buffer on the audio inputs; neither was tried.

