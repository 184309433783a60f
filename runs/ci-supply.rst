Unconnected supply pins after the scan swap
===========================================

The first run of the CI placement check on the partition failed::

    ci check: FAIL unconnected supply pins: {u_addr_map.clear_index_q\[0\]$_SDFFE_PP0P_/VDD} ...
    ci check: FAIL unconstrained endpoints: {u_addr_map.clear_index_q[0]$_SDFFE_PP0P_/SI} ...

The scan swap rebuilds every flop as its scan twin after the power grid is built, and the supply pins of the new
instances were on no net. Every stage now connects supply pins when it saves its database, so cells added by the scan
swap, port buffering and repair are joined too.

The second failure was the check's own: scan inputs are stitched only after global placement, so their unconnected SI
pins are unconstrained there by design. The check now counts unconnected SI pins and fails only on other endpoints, or
on more SI endpoints than are unconnected.

.. list-table::
   :header-rows: 1

   * - Item
     - First run
     - After the fix
   * - Unconnected supply pins
     - the VDD and VSS pins of the rebuilt flops (the check lists the first ten)
     - 0
   * - Unconstrained endpoints (SI pins not yet stitched aside)
     - reported with the SI pins
     - 0

A grid check on cells that are not yet on rows reported every cell as cut off from the rails, so the CI check leaves
the grid to the power stage, which runs the same check on the grid just built and stops on an error.
