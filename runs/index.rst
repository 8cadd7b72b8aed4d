=================
Kiewa-MQD run log
=================

Every run that decided something is listed below, failed ones too, with a
record of its own. Timing is setup at SS with the long-life grade and the
setup uncertainty, from placement parasitics. Hold is before hold repair and
with ideal clocks. Area is standard-cell area without fill, taps or SRAMs.

=====  ==========  ==========================  ========  =========  =======  ========  =====  ==========
Run    Commit      Stage reached               WNS ps    TNS ps     Hold ps  Overflow  DRC    Area um2
=====  ==========  ==========================  ========  =========  =======  ========  =====  ==========
01     763e540     Synthesis, both lane counts .         .          .        .         .      8,065.3
02     763e540     Detailed placement failed   -146      -4,795     .        .         .      .
03     c9f166a     Placement, global route     -3.5      -5.6       -8.2     0         .      9,810
=====  ==========  ==========================  ========  =========  =======  ========  =====  ==========

Run 02 reports the slack after the placer's design repair, since legalization
stopped. No run has reached the clock tree or detailed routing, so no DRC
count exists yet.
