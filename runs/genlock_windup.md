# Genlock return from a steering limit

The return from the lower steering limit (link at -56 ppm) to a link at +45 ppm at 50 fields took 12.95 ms in `links_range` on the bench of commit ad4f7c9, against the 12.03 ms of qualifying, training and one line. The cause was traced in a diagnostic copy of the link unit bench, which adds one case: lock at the centre at 50 fields, hold the link at -56 ppm for 12 to 15.75 ms in steps of 0.25 ms (so that the step meets the retry cycle at sixteen phases), then step it to +45 ppm and time the lock. It prints the receiver state, the steering word, genlock's integral (in steering steps) and the phase error every 0.1 ms. The copy was built from the RTL of commit cc89c6a (before) and a517c3c (after), seed 1.

## Cause

The integral saturated on its top bits at twice the steering range, so at -56 ppm it stood at +65,535 steps against the 32,768 that put the steering word at 0. On the step to +45 ppm the pull-in first has to remove that excess, and while the proportional term holds the steering word at 65,535 the integral keeps integrating the large error and winds up the other way, to -64,135 steps against the -29,500 that +45 ppm needs. The loop then overshoots, and the error comes back inside the lock window only after the 4 ms pull-in limit. The attempt fails and the next one locks, 9.78 to 10.10 ms after the step in the unit bench. The top level adds the longer rate decision and the retry at the same phase.

```
  0.508 ms holdover 0 status 83 steering     0 vcxo  +6.8 ppm integral   50851 error  -506
  1.300 ms holdover 0 status 83 steering 65535 vcxo +50.0 ppm integral     293 error  -421
  3.400 ms holdover 0 status 83 steering 65535 vcxo +50.0 ppm integral  -64135 error    -2
  4.501 ms holdover 1 status 83 steering 59820 vcxo +41.4 ppm integral  -47788 error   163
  7.060 ms holdover 0 status 9b steering 62181 vcxo +44.9 ppm integral  -30192 error     6
  locked 9.78 ms after the step to +45 ppm
```

## Fix

The integral is now clamped at the value at which its own term alone drives the steering word to 0 or 65,535 (32,768 and -32,767 steps). A link beyond the pull leaves the integral at that limit, so the steering word stays at its limit in holdover, and the integral leaves the limit in the first update after the error changes sign. With the same hold of 13.5 ms the integral stops at -29,410 steps, phase lock comes 2.26 ms after the retried pull-in starts, and the lock 5.48 ms after the step.

| Figure (50 fields, sixteen phases) | cc89c6a | a517c3c |
|---|---|---|
| Lock after the step from -56 to +45 ppm | 5.01 to 10.10 ms | 5.48 to 6.83 ms |
| Steps whose first pull-in failed | 10 of 16 | 0 of 16 |
| Integral at -56 ppm | +65,535 steps | +32,768 steps |
| `beyond_pull`, lock after the return from -56 and +56 ppm | 5.93 and 6.05 ms | 5.34 and 5.52 ms |
| `wander_return`, six returns | 5.49 to 7.24 ms | 4.80 to 6.20 ms |

The last two rows come from `make link-test` on each commit, where every test passed.

## Not run

The fix was not run in `links_range` at the top level, where the 12.95 ms was measured, and the sixteen phases were run only at 50 fields. The count of failed first pull-ins is read from the traces, as the steps that locked more than 9 ms after the step.
