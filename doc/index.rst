Garmisch-WBM
============

Garmisch-WBM is the partial-line writeback merger of the memory-side cache,
one instance per DDR5 channel.

.. toctree::
   :maxdepth: 2

   plan
   interface
   partition
   integration
   design_review
