Protocol model runs
===================

``make model`` builds the Murphi models of the Protocol models chapter with
Rumur, compiles them with ``-O2 -mcx16`` and fails unless every model passes
and every faulty variant is rejected. It runs in the release, not in CI. The
runs below were made on the 15-core machine, which other jobs
shared.

make model on 432dfa3
---------------------

``make model`` on 432dfa3, the first with the capture ring model as it now
stands, passed in 5 minutes with all twenty-one variants rejected. It ran
with ``--threads 4`` added to ``RUMUR_FLAGS``, at a one-minute load average of
about 20. The capture ring model explored 3,435,491 states with 15,994,940
rules in 26 s, and the three parts of the early gather model took 37, 48 and
63 s of their 300 s limits.

make model on eed076c
---------------------

``make model`` on eed076c passed in 3 minutes on 15 threads with all
twenty-one variants rejected. The one-minute load average was 19.4 when the
run started. The three parts of the early gather model took 17, 17 and 19 s
of their 300 s limits.

Capture ring
------------

======================================  ==========  ===========  ======
Run                                     States      Rules        Time
======================================  ==========  ===========  ======
``make model`` on 6e0b7f7               3,604,957   16,493,254   8 s
``RECORDS`` at 4                        52,270,879  261,183,208  142 s
``JOBS`` at 1, ``RING`` at 7            4,672,809   21,851,581   10 s
Core reset losses counted, 1466219      3,435,491   15,994,940   17 s
``make model`` on 432dfa3               3,435,491   15,994,940   26 s
======================================  ==========  ===========  ======

The second and third rows are runs of 6e0b7f7 with the constants changed by
hand, and ``make model`` does not run them. The run with four records needed
4.3 GB of memory. The last row is ``rumur`` run by hand on 1466219, whose
model marks the records cut by a core reset dropped rather than lost, so that
states which differed only there are one. With c11cee2, which removes the
``nearly_full`` term of the job flag, the model explores the same number of
states, and the eight capture variants are rejected as before. The model
without ``nearly_full`` also explored the same 3,604,957 states on 6e0b7f7,
and with ``JOBS`` at 1 the same 4,672,809. An earlier model without the
decision stage and the job limit found no error in 1,198,610 states.

Early gather
------------

The whole early gather model took 282 s on 6e0b7f7 on a busy machine, close
to its 300 s limit. Clearing the fields that no rule reads brought it from
80.8 M to 23.9 M states, and ``make model`` then checks it in three parts.

==============================  ==========  ===========  ======  ====
Run                             States      Rules        Time    Load
==============================  ==========  ===========  ======  ====
whole model on 5964fb0          80,825,924  472,623,993  283 s   14.4
whole model on eed076c          23,909,828  139,765,191  145 s   31.6
``early_gather_loss``           3,948,800   21,617,898   16 s    11.5
``early_gather_short``          4,802,469   26,510,452   24 s    16.3
``early_gather_steady``         6,413,244   38,419,639   37 s    23.4
==============================  ==========  ===========  ======  ====

Every run in the table was made by hand with the flags and compiler options of
``make model``, the parts on eed076c, one after another on 15 threads. Load is
the one-minute load average at the start of the run, and it includes the
checker threads of the run before. Each of the nine faulty variants fails the
same check on 5964fb0 and on eed076c, and run by hand against each part every
variant is rejected by ``early_gather_short`` and by at least one other part.

Not checked
-----------

``make model`` does not check the runs of the early gather model that none of
its parts holds, and the capture ring model as changed in 1466219 and c11cee2
has been checked only by hand.
