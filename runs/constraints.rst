Constraints: timing exceptions and what they cover
==================================================

Both levels are constrained by mode, ``func`` and ``shift``, in ``constraints/LEVEL.sdc``, which the
mode files source. Every exception has its reason in a comment beside it. Sign-off counts the
exceptions of each level and the endpoints that they cover:

=========  ===========  ===============  ==========  ===================
level      run          timed endpoints  exceptions  excepted endpoints
=========  ===========  ===============  ==========  ===================
dmp_top    top-rtl-16   53,966           13          33,102
dmp_lane   lane-rtl-17  13,877           7           7,685
=========  ===========  ===============  ==========  ===================

These are sign-off's figures from run ``make-signoff-4b891ac``, with the release's constraints. The
13 exceptions of the top were three constants (``set_case_analysis``) and ten path exceptions, and
sign-off's 33,102 is the sum, over both modes, of the endpoints of the ten path exceptions (1,176 in
func and 31,926 in shift). The constants add nothing to that figure, so what they cover is counted here
separately. The lane's 7,685 is made up in the same way (70 in func and 7,615 in shift).

Since the release the top has two more path exceptions in func, the setup false paths on the chain
ports of ``clk`` (lines 61 and 62, below). The script counts 15 exceptions and 33,106 excepted
endpoints with them (1,180 in func), on the release netlist. Sign-off has not yet been run with them.

Counting
--------

``scripts/exception_endpoints.tcl`` runs in ``sta``, one level and mode a session, on sign-off's
exported netlist of the level (``build/signoff/LEVEL/layout/final.v``), with the SS libraries and,
at the top, the lanes as their Liberty view. It reads the mode's SDC with the path exceptions held back,
so that the paths they cover stay timed, and each is then searched with its own ``-from``,
``-through`` and ``-to`` at its side (setup, hold or both). The constants are applied, since they define
the mode. Each is taken off in turn, and it covers the endpoints of the paths that start at its pins or
pass through an arc that it disables, and the data pins that it leaves without a setup check. Every
endpoint is listed with the launch and capture clock of its worst path in ``OUT/LEVEL_MODE.tsv``. An
exception that covers no endpoint fails the script.

.. code-block:: text

   LEVEL=dmp_top MODE=func sta -no_init -no_splash -threads 2 -exit scripts/exception_endpoints.tcl

The counts below come from the script on ``top-rtl-16`` and ``lane-rtl-17``, sign-off's exported
netlists of run ``make-signoff-4b891ac``, with the constraints as they now stand (the release's, and at
the top the two exceptions on the chain ports). Without those two, the path exceptions of each level
sum to sign-off's figure above. Every exception covers at least one endpoint, and the script passes at
both levels in both modes:

.. code-block:: text

   PASS exceptions_dmp_top_func: 12 exceptions, 11426 endpoints in all, every exception covers at least one
   PASS exceptions_dmp_top_shift: 11 exceptions, 31930 endpoints in all, every exception covers at least one
   PASS exceptions_dmp_lane_func: 5 exceptions, 2585 endpoints in all, every exception covers at least one
   PASS exceptions_dmp_lane_shift: 6 exceptions, 7615 endpoints in all, every exception covers at least one

Top level
---------

.. list-table:: Exceptions of ``dmp_top`` (``constraints/dmp_top.sdc``, ``top-rtl-16``)
   :header-rows: 1

   * - line
     - exception
     - paths covered
     - endpoints (func, shift)
     - within one clock
     - backed by
   * - 22
     - ``set_case_analysis 0`` on ``scan_en``, func
     - ``scan_en`` to the SE pins of 9,477 clk and 591 ring_clk scan flops, the test enables of 118 clk
       and 48 ring_clk clock gates and the lanes' 8 ``scan_en`` pins
     - 10,242, none
     - yes, clk to clk
     - the conditions in the interface and the integration notes, sections Test controls; no assertion
       (see below)
   * - 23
     - ``set_case_analysis 0`` on ``scan_mode``, func
     - ``scan_mode`` and the reset pins through the bypass multiplexers to the four registered resets
       (``lane_reset_n_reg``, the main ``reset`` register, which the netlist names
       ``g_staging[0].u_staging.reset_reg``, ``lane_ring_reset_n_reg`` and ``ring_reset_reg``)
     - 4, none
     - yes, clk to clk
     - as line 22
   * - 26
     - ``set_case_analysis 1`` on ``scan_mode``, shift
     - ``scan_mode`` and the synchronizers' second stages through the same multiplexers to the same four
       registers
     - none, 4
     - yes, clk to clk
     - as line 22
   * - 61
     - ``set_false_path -setup`` from ``scan_in[0]`` and ``scan_in[1]``, func
     - the two ports through their input buffers to ``u_lane0/scan_in[0]`` and ``u_lane0/scan_in[1]``
     - 2, none
     - yes, clk to clk
     - the constant of line 22 and its conditions (interface and integration notes, sections Test
       controls), with the endpoints traced below; hold stays timed, and shift times setup at 10 ns
   * - 62
     - ``set_false_path -setup`` to ``scan_out[0]`` and ``scan_out[1]``, func
     - the last flop of the top's segment of each chain through its output buffers to the port
     - 2, none
     - yes, clk to clk
     - as line 61
   * - 80
     - ``set_max_delay`` of the shift period, clk through ``scan_en`` to ring_clk
     - ``scan_en``'s copy against clk to the ring_clk scan flops' SE pins, the ring_clk clock gates and
       the lanes' pins
     - none, 647
     - no
     - a bound between clocks, the shift period that ``scan_en`` also has against its own clock
   * - 81
     - ``set_max_delay`` of the ring period, ring_clk through ``scan_en`` to clk
     - ``scan_en``'s copy against ring_clk to the clk scan flops' SE pins, the clk clock gates and the
       lanes' pins
     - none, 9,603
     - no
     - as line 80
   * - 93
     - ``set_max_delay`` of one main period from ``rst_n`` to the first synchronizer stage
     - ``rst_n`` to ``u_main_reset.u_stages.stage_first_reg/D``
     - 1, 1
     - yes, clk to clk
     - sign-off's crossing proof ``reset/rst_n`` (func); bench runs ``reset_main`` and ``reset_both``
   * - 94
     - ``set_false_path -hold``, the same path
     - as line 93
     - 1, 1
     - yes, clk to clk
     - as line 93
   * - 96
     - ``set_max_delay`` of one main period from ``ring_rst_n`` to the first synchronizer stage
     - ``ring_rst_n`` to ``u_ring_reset.u_stages.stage_first_reg/D``
     - 1, 1
     - yes, ring_clk to ring_clk
     - sign-off's crossing proof ``reset/ring_rst_n`` (func); bench runs ``reset_ring`` and ``reset_both``
   * - 97
     - ``set_false_path -hold``, the same path
     - as line 96
     - 1, 1
     - yes, ring_clk to ring_clk
     - as line 96
   * - 101
     - ``set_max_delay 813.8`` from ring_clk to clk
     - the apply handshake's held words and request (``pending_cinit``, ``profile_odd``, ``profile_even``
       and the rest), and in shift also ``scan_en``'s ring_clk copy
     - 584, 10,187
     - no
     - sign-off's crossing proofs ``synchroniser/acknowledge_reg`` (3) and ``qualified/apply_profiles_reg``
       (1,177); bench runs ``apply``, ``ring`` and the reset runs
   * - 102
     - ``set_false_path -hold`` from ring_clk to clk
     - as line 101
     - 584, 10,187
     - no
     - as line 101
   * - 104
     - ``set_max_delay 813.8`` from clk to ring_clk
     - the acknowledge and configured synchronizers, and in shift also ``scan_en``'s clk copy
     - 2, 649
     - no
     - as line 101
   * - 105
     - ``set_false_path -hold`` from clk to ring_clk
     - as line 104
     - 2, 649
     - no
     - as line 101

Lane
----

.. list-table:: Exceptions of ``dmp_lane`` (``constraints/dmp_lane.sdc``, ``lane-rtl-17``)
   :header-rows: 1

   * - line
     - exception
     - paths covered
     - endpoints (func, shift)
     - within one clock
     - backed by
   * - 25
     - ``set_case_analysis 0`` on ``scan_en``, func
     - the SE pins of 2,432 clk and 83 ring_clk scan flops, unclocked in the lane's func mode, which gives
       ``scan_en`` no delay
     - 2,515, none
     - yes once assembled, since the top times ``scan_en`` against clk
     - none (the top's line 22)
   * - 67, 68
     - ``set_max_delay`` of the shift period through ``scan_en``, each clock to the other
     - ``scan_en``'s copies to the other clock's SE pins
     - none, 83 and 2,432
     - no
     - as the top's lines 69 and 70
   * - 73, 74
     - ``set_max_delay 813.8`` and ``set_false_path -hold`` from ring_clk to clk
     - the snapshot request synchronizer, and in shift also ``scan_en``'s ring_clk copy
     - 1, 2,433
     - no
     - the lane's sign-off crossing proofs ``synchroniser/snapshot_request_reg`` (2) and
       ``qualified/held_conflicts[*]_reg`` (65)
   * - 76, 77
     - ``set_max_delay 813.8`` and ``set_false_path -hold`` from clk to ring_clk
     - the status counters' held copies (``ring_conflicts``, ``ring_saturations``), the acknowledge
       synchronizer and the snapshot gate's enable, and in shift also ``scan_en``'s clk copy
     - 34, 117
     - no
     - as lines 73 and 74

Exceptions within one clock
---------------------------

Nine of the top's 15 exceptions cover paths within one clock, and so does the lane's constant once the
lane is placed in the top. The four reset exceptions have a proof behind them. The two on the chain
ports are proved below from the netlist, given the constant on ``scan_en``. The three constants rest on
conditions that the block's interface now states and the chip must keep, but no assertion checks them.

The reset exceptions (top lines 93, 94, 96 and 97) cover exactly one endpoint each, the D pin of the
first synchronizer stage. Sign-off's crossing check proves in func that each raw reset reaches only a
synchronizer chain, whose first stage feeds the second and nothing else (``reset/rst_n`` and
``reset/ring_rst_n``, one crossing each), and the bench's reset runs check the block's outputs through
every reset. In shift the same exceptions stand on a written reason only (sign-off's crossing entry
``other``, listed and not verified). There the excepted stage feeds only the second stage, whose output
``scan_mode`` deselects (line 26), so no timed path depends on it.

Test controls
~~~~~~~~~~~~~

The constants on ``scan_en`` and ``scan_mode`` (top lines 22, 23 and 26, lane line 25) hold under the
conditions given in the interface, section Test controls: ``scan_en`` is low throughout functional
operation, resets included, and ``scan_mode`` changes only while both clocks are stopped and both reset
pins are low, with each synchronizer holding the asserted reset before it falls. The integration notes,
section Test controls, give what the chip must do to keep them: the test controller's registers and its
sequence for entering and leaving test, and the same constants and chain-port exceptions in the chip's
own functional timing.

- With ``scan_en`` at zero, func does not time its 10,242 paths at the main period. They are timed only
  in shift, at 10 ns.
- ``scan_mode`` is constant in both modes, so its own paths to the four registered resets are timed in
  no mode. The reset pins' direct paths through the bypass multiplexers are timed in shift only, and the
  synchronizers' outputs in func only. The RTL uses ``scan_mode`` for these two multiplexers
  (``dmp_reset_sync``) and nothing else, and the lanes have no ``scan_mode`` pin.

No assertion checks these conditions. The bench drives both pins low from time zero and sign-off's
equivalence compares the netlists with ``scan_en`` at 0. The bench is locked at release 1.0, so the
assertion that ``scan_en`` stays low in functional operation, and ``scan_mode`` stable while a clock
runs, is listed in the verification plan, section Open for a later release.

The flow's own ``func`` session (``read_constraints`` in ``flow/openroad.tcl``) leaves ``scan_en`` and
``scan_mode`` free, so that the shift paths and the reset bypass paths get the flow's hold repair. Since
``13ae05c`` it also sets a false path from ``scan_mode`` there, on the condition above: its own changes
meet no running clock, and sign-off, holding it constant, times them in no mode. Without it the flow
timed them at the main period, -390.2 ps at ``build22``'s tree stage (``runs/build22.rst``). The false
path is in the flow's session only, and in neither the project's SDC nor the hand-off.

The script lists for each endpoint only the clocks of its worst path. For the four reset registers under
lines 23 and 26 that path starts at ``scan_mode``, and the reset pins' own paths to them are read from the
RTL (``dmp_reset_sync``).

Chain ports in func
~~~~~~~~~~~~~~~~~~~

Lines 61 and 62 take the setup check off the chain ports of ``clk`` in func. With ``scan_en`` low (line
22) every scan flop selects its D input, so a chain port's path carries no functional data. The ports
keep their hold check with no minimum delay outside, and shift times their setup with half of the 10 ns
period outside. The script's endpoints were traced further with ``get_fanout`` and ``get_fanin``
(``-flat``) in ``sta``, on the release netlists of ``top-rtl-16`` and ``lane-rtl-17`` with the
constraints of this commit:

.. list-table:: Endpoints of the chain-port exceptions, ``top-rtl-16`` and ``lane-rtl-17``
   :header-rows: 1

   * - line
     - port
     - endpoint that the exception covers
     - what lies behind it
   * - 61
     - ``scan_in[0]``
     - ``u_lane0/scan_in[0]``, through ``input11245`` (``BUFx2_ASAP7_75t_L``)
     - inside the lane, the one SI pin ``u_gold.g_entry[2].start_state[4]_reg/SI``
   * - 61
     - ``scan_in[1]``
     - ``u_lane0/scan_in[1]``, through ``input11246``
     - inside the lane, the one SI pin ``input_q[3]_reg/SI``
   * - 62
     - ``scan_out[0]``
     - the port, from ``g_staging[5].u_staging.g_entry[0].entry[111]_reg``
       (``SDFHx2_ASAP7_75t_L``) through three buffers
     - the last flop of the top's segment of chain 0, whose SI is fed from
       ``g_staging[5].u_staging.g_entry[3].entry[111]_reg``
   * - 62
     - ``scan_out[1]``
     - the port, from ``cw_llr[82]_reg`` (``SDFHx1_ASAP7_75t_L``) through one buffer
     - the last flop of the top's segment of chain 1, whose SI is fed from ``cw_llr[76]_reg``

Each port reaches exactly one endpoint and each port's fanin is exactly one flop, so nothing functional
passes through the excepted paths: ``scan_in`` ends at an SI pin that line 22 deselects, and
``scan_out`` only shows the state of a flop whose functional fanout (eight ``d1_llr`` flops on chain 0,
the ``cw_llr[82]`` port and the flop's own D on chain 1) is timed on its own paths. In the same session
``report_checks -path_delay min`` finds each of the four paths and ``-path_delay max`` finds none. The
chip must not use ``scan_out`` as data, which the integration notes require.

The top with its scan pins moved to the south edge has the same chain order, from the RTL and scan
insertion, but it has no routed database yet, and the trace was not repeated on it.

Bad input
---------

``tests/cases/exception_matches_nothing.sdc`` adds a hold exception from ``ring_rst_n`` to the main reset
synchronizer, which ``ring_rst_n`` never reaches:

.. code-block:: text

   EXTRA_SDC=tests/cases/exception_matches_nothing.sdc LEVEL=dmp_top MODE=func ... scripts/exception_endpoints.tcl
   exception exception_matches_nothing.sdc:2 func set_false_path: 0 endpoints, no path
   FAIL exceptions_dmp_top_func: 1 of 13 exceptions cover no endpoint

The script exits 1. It has no make target, and was run by hand on both levels in both modes, and on the
bad case, on the release netlists with the constraints of this commit.
