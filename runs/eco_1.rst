eco-1: repair on route-1's routed database
==========================================

Run: ``make eco`` (``flow/eco_repair.tcl`` then ``flow/eco_names.tcl``, 8
threads) on route-1's ``5_route.odb``, in the flow variant ``eco``, then the
stock fill, final report and GDS steps.

The first attempt repaired and then rerouted only the nets of changed cells;
the detailed router stopped at once with ``DRT-1010 Unsupported
non-orthogonal wire`` on 162 nets. A trial on route-1's global-route
database had stopped earlier in the incremental global route (``GRT-0029``
on a new buffer's pin, then ``GRT-0228`` with an edge usage of 65535). The
run that finished rebuilds the global route in the session, repairs outside
the incremental route, routes the global route again and then every signal
net in detail.

Repair (flow SDC, slow and fast corners)::

   before repair, extracted       worst slack max -0.10   worst slack min -0.50
   before repair, global route    worst slack max -0.57   worst slack min -0.49
   eco: 11 cells lifted off the keep-out edge row
   [INFO RSZ-0034] Found 1000 slew violations.
   [INFO RSZ-0036] Found 40 capacitance violations.
   [INFO RSZ-0039] Resized 445 instances.
   [INFO RSZ-0038] Inserted 594 buffers in 1024 nets.
   [INFO RSZ-0032] Inserted 259 hold buffers.
   eco: 2702 new, resized or moved cells, 4277 nets routed again
   after repair, global route     worst slack max -0.01   worst slack min -0.41

(The last ``eco:`` line is the script's old wording; every signal net was
routed again, and the line now counts the nets of the changed cells.)

Detailed route: 37,765 violations after pass 0, none after pass 16; one
antenna repair and a second route left 0 violations and 11 nets (12 pins)
over the antenna rule in ``check_antennas``. The script runs one antenna
round where the flow's route step runs up to four; route-1 needed four. The
final report (flow SDC, OpenRCX) read WNS 0.00, TNS 0.00, 2088 slew, 10
capacitance and 38 hold violations; the port buffers' 24 names were changed.
