Flat timing verdict and scan_en in the top's shift mode
=======================================================

Two checks could not fail. scripts/flat_timing.tcl printed setup and hold
WNS, TNS and the count of unconstrained endpoints, and exited 0 whatever they
were, so ``make flat-timing`` and ``make signoff`` counted run t6's flat
timing as passing while signoff/pending listed its misses. The top's shift
constraints held ``scan_en`` at 1 and gave the port no input delay, so no path
from ``scan_en`` was timed at the top: not to the top's scan flops, not to the
lanes' clock gates and not to the lanes' ``scan_en`` pins, whose budget the
lane's own shift constraints set. The flat shift sessions of runs t4 to t6
listed the 256 clock gate test inputs of the lanes as unconstrained.

Commit 216e144 mends both. The flat script prints a ``pass:`` or ``FAIL:``
line for setup WNS, hold WNS, the setup and hold slack of each boundary class
(lane to lane, top to lane, lane to top; a class with no path fails) and the
count of unconstrained endpoints, ends with one verdict line and exits 1 on any
failure. The make target prints the summary, the check lines and the verdict of
every session and fails if one fails. The shift constraints leave ``scan_en``
free with the tester's budget against ``scan_clk`` (2.0 ns late, 0 early), as
for the other tester inputs, and the sign-off port budgets list it in the
shift mode. The flat script's own handling of ``scan_en`` is gone.

None of this has been judged on a routed build yet. The machine was replaced
before this work, so runs t6 and r10 and their flat timing data are gone, and
the lane is being rebuilt (run r11). The evidence below comes from the lane of
run r11 up to its tree stage and from two throwaway top builds on its views.

Shift mode at the top
---------------------

We placed the top on the views of run r11's globally placed lane
(``make top-place TOP_BUILD=build/top_demo TOP_LANE_ODB=.../3_3_place_gp.odb``)
and timed its placed database with placement parasitics in the shift mode,
once with the constraints of commit 57d0ec4 and once with those of 216e144,
collecting every endpoint of ``find_timing_paths -from [get_ports scan_en]``:

.. list-table::
   :header-rows: 1

   * - Shift constraints
     - Endpoints timed from scan_en
     - Lane scan_en pins
     - Scan flop SE pins
     - Unconstrained endpoints
   * - 57d0ec4 (scan_en held at 1)
     - 0
     - 0
     - 0
     - 0
   * - 216e144 (scan_en free)
     - 2,003
     - 8
     - 1,995
     - 0

At placement the ``scan_en`` net is one unbuffered net to 2,000 pins and the
clock has no tree, so the slacks mean nothing (setup -4.1 us, hold +20.3 ns).
The tree stage buffers the net. A second top, built through its tree on the
views of run r11's lane after its tree
(``make top-cts TOP_BUILD=build/top_cts_demo TOP_LANE_ODB=.../4_cts.odb``),
shows the shift mode's worst setup path ending at a lane's ``scan_en`` pin:

::

    == slack, shift mode, before hold repair
    slow  setup   3578.7 ps at g_lane[7].u_lane/scan_en
    slow  hold    -187.0 ps at u_reset_control/u_synchronizer/u_second/SETN
    fast  setup   4704.9 ps at u_correlator/count[14][15]$_SDFFCE_PN0P_/SI
    fast  hold    -132.0 ps at u_reset_control/u_synchronizer/u_first/RESETN

With ``scan_en`` free the shift mode also times the D inputs of the scan flops
against ``scan_clk``. The bus inputs into the AHB registers then need hold
buffers in the shift-mode repair after the tree, which inserted 2,775 on this
top (4,105 on run t6, whose lanes and shift constraints differ) and ended at
+10.0 ps at FF.

Flat timing
-----------

We wrote netlists and estimated parasitics of run r11's lane after its tree
and of the second top after its tree (``estimate_parasitics -placement
-spef_file``, tap cells removed from the netlists) and ran the mended
scripts/flat_timing.tcl on them, one session per corner and mode. These are
not sign-off data: the parasitics are estimates and the top was built on the
lane's unrouted views. They are an input on which the script must fail, and
it does:

::

    == flat timing, slow corner, func mode (ps)
    setup                  -107.9      -175868.3
    hold                    -20.1         -749.7
    unconstrained               0
    ...
    FAIL: setup WNS -107.9 ps, TNS -175868.3 ps
    FAIL: hold WNS -20.1 ps, TNS -749.7 ps
    pass: lane_to_lane setup slack 10.7 ps
    pass: lane_to_lane hold slack 73.1 ps
    FAIL: top_to_lane setup slack -107.9 ps
    FAIL: top_to_lane hold slack -11.1 ps
    pass: lane_to_top setup slack 261.6 ps
    FAIL: lane_to_top hold slack -20.1 ps
    pass: 0 unconstrained endpoints
    flat_timing: FAIL at slow func, 5 checks failed

.. list-table::
   :header-rows: 1

   * - Corner and mode
     - Setup WNS
     - Hold WNS
     - Unconstrained endpoints
     - Checks failed
     - Exit status
   * - SS func
     - -107.9 ps
     - -20.1 ps
     - 0
     - 5
     - 1
   * - FF shift
     - +4,620.7 ps
     - -107.3 ps
     - 0 (256 in the shift sessions of runs t4 to t6)
     - 4
     - 1

In the shift sessions the worst path from the top into a lane starts at
``scan_en``:

::

    Startpoint: scan_en (input port clocked by scan_clk)
    Endpoint: g_lane[7].u_lane/u_samples/out_data[31]$_DFF_P_
            11158.33   data required time
            -6324.15   data arrival time
             4834.17   slack (MET)

Before the change the same script exited 0 on run t6's flat data with hold
-10.1 ps at SS and -9.4 ps at FF and 256 unconstrained endpoints in each shift
session (runs/top_t6.rst).

On the routed design
--------------------

Runs r11 and t7 are the routed lane and top with these constraints. Their
sign-off runs and the flat timing of the routed design pass, and the shift
mode's worst setup path at the top runs from ``scan_en`` to lane 7's
``scan_en`` pin (runs/lane_r11.rst, runs/top_t7.rst).

To see the script fail on routed data, we ran its FF shift session on runs
t7 and r11 once more with a copy of the shift constraints from which
``scan_en`` was taken out of the tester's inputs, so that the port has no
input delay, as at run t6 (``sta -threads 8`` with ``FLAT_PROJECT`` pointing
at the copy, 22 minutes):

::

    unconstrained          108299
    ...
    FAIL: 108299 unconstrained endpoints
    flat_timing: FAIL at fast shift, 1 checks failed
    exit=1

    Warning: There are 108299 unconstrained endpoints.
      g_lane[0].u_lane/blocks_rst_n$_DFF_P_/SE

With the port free and untimed, every scan enable is unconstrained, where
run t6, whose constraints held ``scan_en`` at 1, left only the 256 clock gate
test inputs. With the committed constraints the same session passes with
none.

Not checked
-----------

- The flat sessions at SS in shift and at FF in func were started and then
  stopped to free memory for the lane's detailed routing, which the first
  two sessions had pushed out of memory (the kernel ended the routing after
  50 minutes, and it was started again).
- The missing-class failure of the script was read in the code, not
  provoked.
