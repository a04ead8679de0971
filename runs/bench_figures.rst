Bench figures of the two grades (Q1)
====================================

The bench check gives different capacity and install figures under the two
configurations although the RTL and the testbench are the same: 493 live
templates at the first BUCKET_FULL and an install interval of 4.08 cycles
at 833 ps, against 411 and 4.04 at 909 ps. Run Q1 traced the cause, on the
RTL of release 2.0, which release 2.1 keeps.

Cause
-----

The only difference between the two bench runs is the core period that the
sign-off command passes to the testbench (``+period_ns`` 0.833 or 0.909,
from the first clock of each design description). The fabric clock is not
passed and stays at the testbench's 2.5 ns in both. The compile, build and
run command lines of the two bench checks match in every other argument.

Every random value of the testbench comes from one xorshift stream
(``random32()``). The same stream drives idle values onto the lookup,
install and AHB inputs at every edge, ten draws a core edge and four a
fabric edge, and it also gives the capacity run's templates
(``random_template()``) and the workload run's flush seed and templates.
When the core period changes against a fixed fabric period, a different
number of draws falls between two template draws, so each grade measures
another template set. The capacity run writes no register before its first
BUCKET_FULL, so its hash seed is the reset value in both grades, and the
shift comes from the idle-input draws alone.

Runs
----

The bench was run by the sign-off command under both configurations
(``signoff run CONFIG --only lock,design,bench``), then directly from the
built testbench with the core and fabric periods set by hand, and as a copy
with a second stream that only ``random_template()`` and the workload
run's flush seed read::

    testbench                     core     fabric   BUCKET_FULL   interval
    1,200 MHz configuration       0.833    2.5      493           4.08
    909 ps configuration          0.909    2.5      411           4.04
    909 ps build, core at 833     0.833    2.5      493           4.08
    833 ps build, core at 909     0.909    2.5      411           not run
    ratio of the 833 ps grade     0.909    2.291    490           4.04
    ratio of the 909 ps grade     0.833    2.728    347           4.04
    separate template stream      0.6 to 2.0  2.5   426           4.02

Setting the core period alone reproduces either grade's figures on either
build. Matching the clock ratio alone does not, because the figures follow
the exact order of core and fabric edges from time zero, which includes
the fabric clock's start offset of 0.3 ns. With the separate stream, the
capacity figure was the same at 0.833 and 0.909 ns for all 20 seeds tried,
and all twelve bench runs passed at both periods.

Over 200 seeds on the separate-stream copy, the first BUCKET_FULL had a
median of 435 live templates, 10% and 90% points of 369 and 507, and a
range of 219 to 573, in line with the estimate of the specification
(section Capacity). Over 20 seeds on the locked testbench the worst
install interval lay between 4.02 and 4.10 cycles at 909 ps and between
4.01 and 4.12 cycles at 833 ps.

The design was checked for a ratio-dependent fault as well. Every bench
run passed with the fabric clock at 2.5 ns and the core period at 0.5,
0.6, 0.7, 0.8, 0.833, 0.909, 1.0, 1.25 and 1.6 ns. From 2.0 ns the
handshake run stopped at its watchdog of 1,000,000 core cycles, because
its length grows with the period (561,928 cycles at 0.909 ns, 914,167 at
1.6 ns). A copy with the watchdog raised to 4,000,000 passed at 2.0, 2.5,
3.3 and 5.0 ns. These periods lie outside both grades.

Result
------

The difference is a property of the testbench's single random stream. The
design gives the same result on the same template sequence at either
period, so there is no finding in the design. The locked testbench is not
changed, and each grade keeps reporting its own draw.

Not run
-------

* The simulations used the sign-off command's own bench build. No
  gate-level run and no run on the project's simulator was made.
* Coverage and mutants were not run on the modified copies of the
  testbench, which are not part of the project.
* Which installs stall to move the interval with the template set was not
  traced.
* On the separate-stream copy, 2 of 20 seeds still differed by 0.01 cycle
  in the install interval between 833 and 909 ps. The lookup indices of
  the rate window still come from the shared stream, and the cycle at
  which the flush handshake ends still moves with the ratio. Which of the
  two is the cause was not traced.
