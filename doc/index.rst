=================
Skimmia-LLC Slice
=================

Skimmia-LLC is a 256 KB last-level cache slice with a cache-as-RAM boot
mode, built in ASAP7 for a 1.1 GHz core clock.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   protocol_models
   design_review
