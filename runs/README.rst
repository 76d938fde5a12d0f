Runs
====

``runs.csv`` has one row a run that decided something: the commit whose
files it ran, the stage it reached, its cell count (taps and end caps aside,
24 macros included), standard-cell area, utilization (cells, taps and macros
over the core), slow-corner setup WNS and TNS, and fast-corner hold WNS.
Placement figures have ideal clocks and no extracted parasitics, so hold is
judged only after the clock tree. Overflow and DRC columns fill in from
global routing on. Each row names its record.
