TPC sector reduction image
==========================

.. toctree::
   :maxdepth: 2

   overview
   link
   geometry
   vote_engine
   variant_a
   variant_b
   event_builder
   host_interface
   clocks_resets
   pins
   floorplan
   budgets
   stages
   rates
   interface
   protocol_models
   design_review
   test_plan
