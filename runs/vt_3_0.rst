SLVT instances of each layout by the kind of cell, fill, decap and tap cells left out. The kind follows the instance's name and master.

.. list-table::
   :header-rows: 1

   * - Kind
     - release 2.1
     - release 3.0
   * - logic
     - 1,701 of 49,782 (3.4%)
     - 7,907 of 50,324 (15.7%)
   * - registers
     - 71 of 14,706 (0.5%)
     - 450 of 14,707 (3.1%)
   * - repair buffers
     - 60 of 2,895 (2.1%)
     - 868 of 2,899 (29.9%)
   * - hold buffers
     - 0 of 5,175 (0.0%)
     - 0 of 5,344 (0.0%)
   * - port buffers
     - 0 of 1,486 (0.0%)
     - 39 of 1,487 (2.6%)
   * - clock tree
     - 0 of 1,716 (0.0%)
     - 0 of 1,774 (0.0%)
   * - clock gates
     - 0 of 805 (0.0%)
     - 0 of 805 (0.0%)
   * - scan enable tree
     - 0 of 545 (0.0%)
     - 0 of 785 (0.0%)
   * - spares
     - 0 of 924 (0.0%)
     - 0 of 924 (0.0%)
   * - tie cells
     - 0 of 656 (0.0%)
     - 0 of 656 (0.0%)
   * - macros
     - 0 of 10 (0.0%)
     - 0 of 10 (0.0%)
   * - all
     - 1,832 of 78,700 (2.3%)
     - 9,264 of 79,715 (11.6%)
