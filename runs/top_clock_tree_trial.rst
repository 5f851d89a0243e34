=====================
Top clock tree, trial
=====================

A trial of the top's clock stage (``flow/transpose_buffer/cts.tcl``) on the
placed top of run 07. It was run from a scratch driver, not from ``make``,
and with a partition timing model written after the partition's own tree
(run 05), not from a routed partition, so its figures are estimates.

The trunk runs along the south strip with two repeaters and two balanced
splits to the four partition clock pins, and reaches them at 297 ps at SS.
The column's branch was balanced with four delay cells to 552 ps, against a
target of 566 ps (the pin arrival plus the partition's 269 ps of insertion
in the views' SDC). The partition's registers then sit at about
297 + 269 = 566 ps, under the specification's 595 ps, with the top's own
sinks 14 ps earlier. Skew over all sinks of both levels was not measured.

After the tree and its repair the top read SS setup WNS -99.6 ps (TNS
-908 ps) and hold +12.2 ps at SS and +7.3 ps at FF. The worst setup paths are
the scan ports to and from partition 3 in func mode, about 400 um of wire
against a 364 ps budget. Global route of the top had no overflow, but timing
repair then stopped in its incremental route with GRT-0228 (edge usage
65535), so no figure on global-route parasitics exists. The cause was not
found this session.
