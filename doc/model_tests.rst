Model tests
###########

The tests under ``tests/model/`` check the C++ model against values worked
out by hand from the RDOQ subsystem specification and the RDOQ subsystem
interface description. No expected value is taken from a model run. Each
case sits beside a short note of its hand computation, so a failing case can
be judged against the rule it exercises without reading the model.

Most quantization cases use a 4x4 TU at QP 4 or an 8x8 TU at QP 10, where
the scale is 16384 and the level in Q8 is u = 8 * a for a coefficient of
magnitude a. With one or two nonzero coefficients and rate tables that are
zero except for the entries under test, the TU cost reduces to a few lane
terms (for example -wg of a single DC lane), so every cost, level and last
position can be followed by hand. The default tables are checked only for
the property that the specification states, that each entry is
round(23 * bits) of its listed bin estimate.

Test files
==========

Each file builds into one binary that prints ``pass`` or ``FAIL`` per case,
the location and values of every failed expectation, and a last line
``N passed, N failed``.

=======================  =====  ==========================================================
File                     Cases  Coverage
=======================  =====  ==========================================================
lane_test.cpp            25     u, lmax, f, dlt, g and its saturation at g >= 2^17 and at
                                lmax >= 32, wg and wd with the weight operand, rounding at
                                exactly half, the lmax and lmax - 1 tie, a lane choosing
                                zero, clipping at 32767 through u and through lmax, a
                                coefficient of -32768, escape indexing of R(l), chroma
                                tables, cost mantissa and exponent over QPs 0 to 63
                                including 26-bit saturation
decision_test.cpp        14     group zeroing at and one above the csbf tie, empty groups,
                                group 0 never zeroed, last position across a group
                                boundary, ties between and within groups, JC equal to JZ,
                                a TU with no candidate, truncation in K's group, last
                                position rates and scans, group trace fields and input CRCs
sign_hiding_test.cpp     19     distance 4 and 3, parity already right, sign hiding off,
                                parity fixed by -1, by +1 on a level and by 0 to 1, the
                                forbidden moves, 0 to 1 with lmax of 0, 1, 2 and 3, move
                                ties, the up move from lmax - 1, a clipped level, hiding
                                decided after truncation, every kept group up to K's group,
                                a move to zero from lmax - 1 with a weight of 255
scan_test.cpp            8      4x4 diagonal, horizontal and vertical scans, group order
                                of 8x8, 16x16 and 32x32 TUs, rate table entry order,
                                default tables
format_test.cpp          14     descriptor, result record, lost report and trace record
                                fields, CRC-8, CRC-32 and CRC-16, level words in scan and
                                raster order with their counts and padding
link_test.cpp            21     the receive block check rules (clean stream, missing and
                                dropped blocks, tag gaps, payload CRC and error flag,
                                flipped trailer flag, perr disagreement, restart, wrap,
                                resync with first 0x1FF or past the block, first offset
                                errors, header CRC errors, marker timeout) and the
                                transmitter framing, restart, bursts and a fault round trip
engine_test.cpp          7      table commits at a TU, past a lost report, merged and
                                wrapping the epoch, order changes from their record, the
                                damaged flag, trace records per group
=======================  =====  ==========================================================

The link streams are built word by word from the header, trailer and
descriptor layouts, using the model's CRC functions, which the format tests
check separately against hand values. Counters are checked only where the
specification says that something is counted (missing blocks, dropped
blocks, protocol errors and header errors).

Running
=======

The tests build the model from ``model/`` into their own folder and then the
test binaries, all under ``build/model-tests/``::

    make -C tests/model check

The command prints every case, then ``N passed, N failed`` summed over all
binaries, and exits with a non-zero status when any case fails. A binary
that does not build, dies or ends without its summary line counts as one
failed case. ``BUILD`` moves the output folder and ``MODEL`` points the tests
at another copy of the model sources.

Planted-bug check
=================

``sh tests/model/plant.sh`` (or ``make -C tests/model plant``) copies the
model into ``build/model-tests/planted/<n>/``, changes one line of the copy
with ``sed``, builds it and runs the test binary named for that bug. A bug
is caught when a case that passes on the unchanged model fails on the copy,
so a case that already fails never counts as a catch. The script prints one
line per bug and ``N passed, N failed``, and exits with a non-zero status
when a bug is not caught, its line is not found or its copy does not build.
The model itself is never changed.

=====  ================  ===============================================
Bug    Test binary       Change
=====  ================  ===============================================
0      format_test       blank line added (equivalent, must not be caught)
1      lane_test         lmax rounds half down
2      lane_test         lane tie goes to lmax
3      lane_test         gain saturates at 2^18
4      decision_test     last-position tie goes to the higher position
5      decision_test     zeroing tie keeps the group
6      sign_hiding_test  distance 4 is not hidden
7      sign_hiding_test  a level of 32767 may move up
8      sign_hiding_test  a move tie goes to the last candidate
9      scan_test         horizontal scan lost
10     format_test       CRC-16 polynomial
11     format_test       CRC-32 polynomial
12     format_test       raster level words stop after K's word
13     link_test         a CRC failure sets the stored error bit
14     link_test         missing blocks counted one short
15     engine_test       a table commit lands on a lost report
16     run.sh            the model does not build
17     run.sh            a test binary aborts
=====  ================  ===============================================

Each change is matched on the text of one model line. When the model is
rewritten and a line is no longer found, the script reports that bug as not
applied and fails until the expression is updated.

Limits
======

The link tests drive the receiver with alignment already reached and do not
exercise lane training, deskew or a marker that is misaligned on one lane.
The engine stage tests take the meaning of a commit or order change index
from the RDOQ bit-exact model document (Engine stage), where it is the
number of records given out before the TU, because the specification leaves
it open. Weights other than 256 are checked in three cases only, because the
specification fixes the weight at 256 in this release.
