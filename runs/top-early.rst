Early sign-off of the top
=========================

The first early run of the top on run top-p2 stopped before judging constraints::

    ERROR sdc          0 of 1 items passed, 0 s
            error run: a macro's lib has no entry for TT, typical or typical

The partition's [[macro]] entry named only a slow timing view. The flow now writes a view for each corner, SS, TT and
FF, each in a session of its own. The second run found an error in the top's constraints for mode shift::

    FAIL  sdc          22 of 23 items passed, 157 s
            fail read/shift: constraints/rmp_top.shift.sdc:32, constraints/rmp_top.shift.sdc:33: set_input_delay not allowed on output port 'ing0_credit'

The pattern ``ing*`` took the ingress outputs too. The inputs are now named one by one. The third run passed every
item it judges::

    PASS  constrained  19 of 19 items passed, 156 s
    PASS  exceptions   3 of 3 items passed, 156 s
    SIGNOFF PARTIAL rmp_top.early (not signed off): 4 passed; ...

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Failed items
   * - top-p2, slow view only
     - SIGNOFF FAIL
     - sdc, exceptions, constrained (run error)
   * - top-p2, three views
     - SIGNOFF FAIL
     - sdc: 1
   * - top-p2, constraints fixed
     - SIGNOFF PARTIAL
     - none
   * - top-p3, ``signoff/rmp_top.toml`` and ``designs/rmp_top.json``
     - SIGNOFF PARTIAL
     - none
   * - top-p6
     - SIGNOFF PARTIAL
     - none
   * - top-p10, with the shift-mode hold exceptions
     - SIGNOFF PARTIAL
     - none

Crossings, slack and the electrical checks are not part of an early run, so the ``[[crossing]]`` entries of
``signoff/rmp_top.toml`` are unchecked.
