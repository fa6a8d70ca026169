Top: scan_en timed at the core clock in the layout's mode
==========================================================

The layout reads the constraints with ``scan_en`` free, so that repairs see
the functional and the shift paths together. At the top that left the
``scan_en`` tree, which reaches 17,674 scan flops and clock gates from the
north edge, timed at 1 GHz against the 500 ps budget of the scan ports. The
first repair behind the clock tree spent itself there. The worst path:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_bridge.hold_data[10]$_DFF_P_ (rising edge-triggered flip-flop clocked by hclk)
   ...
      -397.5   slack (VIOLATED)

19,150 endpoints failed, almost all of them SE pins, and after its passes the
repair still left -384.8 ps and 13,832 endpoints.

``scan_en`` moves only in shift, at the 10 ns period, so the 1 GHz reading
is an artefact of the layout's own mode. The run was stopped in its clock
tree stage. Note that the sign-off modes of this release held ``scan_en`` as a
constant in both modes (0 in functional mode, 1 in shift), so no mode timed
its tree; release 1.2 leaves it free in shift against both clocks (run
record "Release 1.2: layouts S21 and T30").

Fix: in the layout's mode alone, the top's constraints give paths from
``scan_en`` ten core periods for setup (and nine for hold), as in shift.
The slice, whose tree reaches 8,042 pins within its budget, is left as it was.

==============================  =================  ================
figure                          before             after
==============================  =================  ================
setup WNS at placement (SS)     -64.6 ps           -14.6 ps
setup TNS at placement          -364.9 ps          -40.4 ps
failing endpoints, tree stage   19,150             8
setup WNS, tree stage           -397.5 ps          -188.4 ps
==============================  =================  ================

The eight endpoints left were the ``scan_in`` paths into the slices, whose
cause is in the record of the slice's memory clocks.
