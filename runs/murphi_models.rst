=============================
Murphi models on two threads
=============================

The three protocol checks of ``model/murphi/run.sh`` (``make model``) were
run once on two threads (``MURPHI_THREADS=2``), with rumur v2025.02.02 and
gcc 12.4, on the shared build machine at a load average of about 11 on its
15 cores. Each check must end within the script's limit of 300 s. All three
found no error and hit every cover. The longest, the pipeline model at its
main size, took 210 s, so no size was cut and ``run.sh`` is unchanged.

1. Results
==========

The checks at the sizes of the Eider-RS Murphi models, section 2, gave the
figures below. The time is that of the check alone, as the script counts it.

========================  ==========  ==========  ==========  ==========
Model                     States      Rules       Check       Result
========================  ==========  ==========  ==========  ==========
link                      1,203,403   2,390,532   55 s        no error
pipeline                  4,953,559   6,208,696   210 s       no error
pipeline, two loads       1,690,808   2,235,463   66 s        no error
========================  ==========  ==========  ==========  ==========

The script's closing lines were::

    link: pass in 55 s, 1203403 states, 2390532 rules fired in 54s.
    pipeline: pass in 210 s, 4953559 states, 6208696 rules fired in 210s.
    pipeline_loads: pass in 66 s, 1690808 states, 2235463 rules fired in 66s.

Each checker is generated and compiled before its check, and those steps
fall outside the limit. Their times, taken from the files' time stamps, are
listed below.

========================  ==========  ==========  ==========  ==========
Model                     Generate    Compile     Check       Total
========================  ==========  ==========  ==========  ==========
link                      0.4 s       9 s         55 s        64 s
pipeline                  19 s        116 s       210 s       345 s
pipeline, two loads       18 s        116 s       66 s        200 s
========================  ==========  ==========  ==========  ==========

The whole script took 10 min 8 s and at most 1.35 GB of memory.

2. Two threads against three
============================

The states and rules are the same as in the run on three threads given in
the Eider-RS Murphi models, section 5, so the state spaces are unchanged.
Only the times grow, as listed below.

========================  ==========  ==========
Model                     3 threads   2 threads
========================  ==========  ==========
link                      39 s        55 s
pipeline                  127 s       210 s
pipeline, two loads       41 s        66 s
========================  ==========  ==========

3. Not checked
==============

The run was made once, on a loaded machine, so the spread of the times is
not known. The pipeline check keeps 90 s of margin on two threads. With its
compile the pipeline step takes 5 min 45 s, which the script's limit does
not cover.
