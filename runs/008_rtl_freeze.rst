RTL freeze
==========

The RTL is frozen as of commit e1bfd36, the last change to ``rtl/`` (``SEEDS`` set to 40).
Runs 2 to 7 were made on this RTL, and none of them called for an RTL change: both levels
passed the testbench, gate-level simulation, coverage (at least 90% of lines and branches
at both levels) and the mutant checks in their whole sign-off runs (runs 3 and 5). From
here on an RTL change needs a reason from a report, a review or a failing test.

Partition outline at the freeze:

.. list-table::
   :header-rows: 1

   * - Partition
     - Die width (um)
     - Die height (um)
     - Die area (um2)
   * - ``sector_finder``
     - 587.52
     - 587.52
     - 345,179.75

The outline comes from the 50% sizing of run 2, which counts the scan flops.
