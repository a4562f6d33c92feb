Edson-PBM
=========

Edson-PBM keeps the cell accounting of one shared-buffer slice: cell entries in
four bank partitions, queue and port counts with dynamic-threshold admission
in a tally partition, and a top that steers requests, tallies occupancy,
reclaims late drops and decodes configuration from a management ring.

.. toctree::
   :maxdepth: 1

   interface
   plan
   partitions
   constraints
   integration
   design_review
