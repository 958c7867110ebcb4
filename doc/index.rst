Geometry stream-output demultiplexer
====================================

``gso_top`` sorts the vertex output of four shader-array lanes into four output
streams for one graphics processing cluster, in ASAP7 at 1.06 GHz. Four identical
hardened partitions, one per stream, merge the lanes in API order, expand strips
into lists and pack the declared components. Interface is what you verify and
integrate against, and Specification is the implementation plan with its
floorplan and clocking.

.. toctree::
   :maxdepth: 2

   interface
   specification
   design_review
   model
   verification
   integration
   release
