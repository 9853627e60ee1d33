Top: first placement
====================

Run ``top-rtl-1`` placed ``dmp_top`` (39,177 cells after synthesis, 10,038 flops, against a planned
15,000 cells) with its eight lanes from the views of the placed lane. Repair stopped:

.. code-block:: text

       0* | ... | -4228.417 |   -16689.2 |   -71680.4 |    789 | u_ring_reset.u_stages.stage_first_reg/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [ERROR RSZ-0025] max utilization reached.

Causes and fixes
----------------

The reset pins had half the ring period outside, and that input delay counted into the
``set_max_delay`` of 813.8 ps to the synchronizer's first stage. In func the reset pins now have no
delay outside, since they reach only their synchronizers. In shift, where the synchronizers are
bypassed, they keep half the period and the bound is raised by the same amount, so the path inside
is still held to 813.8 ps.

The lanes alone fill about 82% of the core, so the repair limit of 80% was reached at once. The top
allows 98%, which leaves its own cells about a fifth of the spine and channel rows.

=======================  ===========  ===========  ===========
figure                   top-rtl-1    top-rtl-2    top-rtl-3
=======================  ===========  ===========  ===========
worst setup slack        -4,228 ps    -10.3 ps     -10.9 ps
total negative slack     -71,680 ps   -61.1 ps     -39.2 ps
failing endpoints        789          19           10
global route overflow    not run      0            0
SLVT share of cells      not run      13.5%        17.4%
=======================  ===========  ===========  ===========

Run ``top-rtl-3`` took a later top RTL (38,914 cells after synthesis) with the same flow.

All top figures are estimates, since they rest on the lane's views written from its placement
(before its clock tree) and on the fakeram's typical view. In ``top-rtl-2`` the worst paths ended at the
``d1_llr`` output pipeline (-10.3 ps) and at ``eq_ready`` (-6.8 ps against 530 ps outside). In
``top-rtl-3`` they all end at ``d1_llr``, from ``g_staging[0].u_staging.read_pointer[1]_reg``: the
staging read select fans out to 43 loads, crosses the spine through two ``BUFx6f`` with about 30 ps
of wire each, and then passes about ten gates of the crossbar.

``signoff run signoff/dmp_top.toml --early build/dmp_top/4_place.odb`` on the database of the last run
listed here gave SIGNOFF PARTIAL, with lock, placement (taps only), exceptions, constrained and sdc
passed.

Not run: clock tree, hold, routing. The lane views were written in one session a corner, without
port drivers.
