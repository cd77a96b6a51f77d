Route checks on doctored inputs
===============================

The detailed-route stage ends with ``flow/common/route_checks.tcl``, which
fails the stage (exit status 1) on a signal net without wires or on an
antenna violation. The same checks run alone with ``make -f mk/flow.mk
LEVEL-route-checks``, on the routed database or on ``CHECK_DB``, writing their
summary under ``CHECK_OUT``. We ran them on the QR engine's routed database of
run ``qr_engine_route_1`` and on two bad inputs.

Routed database, exit status 0::

   [INFO ANT-0002] Found 0 net violations.
   PASS route: every net has wires
   PASS route: no antenna violation

A copy with the wires of one net (``_05000_``) destroyed, exit status 1::

   FAIL route: 1 nets without wires, first _05000_
   PASS route: no antenna violation

The globally routed database of the same run, which has no detailed wires,
exit status 1::

   FAIL route: 49383 nets without wires, first _00000_ _00001_ ...

Not checked: the antenna branch has not been seen to fail, because the kit's
technology LEF has no antenna rules, so no input can break them.
