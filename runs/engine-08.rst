engine-08: a north band twice as tall
=====================================

engine-07 left the top's north band about twice over its routing capacity (engine-07.rst). To find how
much band the present RTL needs, we placed the top once with the north band at 28.08 um instead of the
plan's 14.04 um, everything else unchanged. The outline grows from 1,224 x 199 um to 1,224 x 213 um, a
ratio of 5.7 instead of 6.2. The flow's setting stays at the plan's 14.04 um.

=============================  ==============  ==============
Figure                         engine-07       engine-08
=============================  ==============  ==============
north band (um)                14.04           28.08
setup WNS (ps)                 -137.3          +40.6
setup TNS (ps)                 -683.0          0
gcell edges over capacity      117,525 short   none
worst gcell                    358%            within capacity
repair buffers                 23,299          14,305
repair buffer area (um2)       2,177           1,306
=============================  ==============  ==============

In engine-08 the global router found 687 gcell edges over their adjusted capacity, by 720 tracks in
all, and none over the full capacity.

With room in the band, each fetch scheduler gathers in one place between its port channel and the
centre (port 0 from x = 350 to 600 um, port 1 from 650 to 800 um), next to the job controller and the
split partition's pins, instead of spreading along 500 um of band. The register port sits beside the
port 0 scheduler. The worst paths are still the steering's write valids (+40.6 ps) and the schedulers'
error address (+68.5 ps), the RTL paths of engine-07, now with less wire.

The band's height is the plan's to set. Either a band of about 28 um, or RTL that takes about half of the
wires off the band (the job register copy to each scheduler alone is 408 nets), lets the top route. The
record of engine-07 lists the buses.

Not checked
-----------

- Any band height between 14 and 28 um.
- Routing beyond the global router's estimate, and hold.
