===================================
Run 02: trial at full size, ORDER 5
===================================

1 Purpose
=========

All units but the calibration control were written, so the flow ran at full
size with that unit as a black box, left out of the layout. This was the
first run at full size and at the real clocks.

2 Results
=========

Placement finished in under two minutes. Timing was close to its targets,
but both logic bands were about 96% full, as the table below shows.

==============  ========  ========
Band            Use %     Limit %
==============  ========  ========
South           95.8      80
Capture         17.9      80
North           96.0      80
==============  ========  ========

3 Sign-off findings
===================

The early sign-off on this placement failed to read the DEF (ODB-0421,
no via rule viaTop1Array), because the flow had used the kit's technology LEF
and sign-off reads the platform's, which has no via generate rules above
Metal5. The layout now reads the platform's LEFs. The same run showed ports
with a driver and load but no limits entry, an asynchronous output without an
output delay, and shift mode without delays on the functional pins. The
configuration and both SDC files were changed accordingly.
