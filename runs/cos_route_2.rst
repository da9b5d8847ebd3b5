Second detailed route of the class-of-service revision
======================================================

This route ran ``make cos-detail-route THREADS=4 ROUTE_THREADS=12`` at
414bf5d, in the checkout of e0f03c9 whose ``make signoff`` had built the
revision to global routing (``runs/cos_route_1.rst``). Every stage before
the detailed route kept its stamp, since its inputs' content was unchanged
from e0f03c9 to 414bf5d, so the route started from the same global-route
database as the first one. ``COS_ROUTE_END_ITER = 16`` (ee934da) bounds the
revision's route.

The route
---------

The route stage took 3,063 s with a peak of 31.3 GB. Its passes gave::

   pass  0   30,108   12:56
   pass  1    3,899   15:55
   pass  2    2,899    7:09
   pass  3      136    3:14
   pass  4       23    0:45
   pass  5        5    0:34
   pass  6        5    0:21
   pass  7        3    2:47
   pass  8        3    0:21
   pass  9        2    1:19
   pass 10-16     2    0:16 to 1:08 each

The first eight passes repeat the first route's counts exactly. The two
markers that the route left are shorts at the east edge of tag macro 3
(x 109.978 um), as in the first route::

   violation type: Short
     srcs: net:_029408_ inst:u_tag_pipeline.g_macro\[3\].u_tags.u_macro
     bbox = (109.9570, 125.0400) - (109.9780, 125.0640) on Layer M4
   violation type: Short
     srcs: net:net18768 net:net22767
     bbox = (109.9090, 128.7680) - (110.0990, 128.8000) on Layer M6

The ECO stage takes the wires off the three nets that these markers name and
routes them again with its own edits (``flow/eco.tcl``).
