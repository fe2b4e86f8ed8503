# Acceptance run speed

The 120-field acceptance run (`make tbtop-acceptance`) and the full field pair
(`make tbtop-full`) share the fast build of the top-level testbench, Verilator
5.046 with `--timing` on one thread. Run 13 of the acceptance record took
20,856 s (20,835 s of CPU) for 2,079.5 simulated milliseconds, about 10.0 s of
CPU a simulated millisecond. This record shows where that time went and what
was changed to cut it. The changes touch build options, two waits of the
testbench and the scenario files that the fast builds compile. The card's RTL,
every ECP5 cell model and the harness are unchanged.

## Profile before the change

The fast build of commit db4fce1 ran the acceptance scenario under
`perf record -e cpu-clock -F 999` for 60 s from about 5 ms of simulated time,
while the first cue and the uploads ran (the machine offers no hardware
counters):

```
24.67%  Vtb_top___024root___eval_act
13.84%  Vtb_top___024root___eval_triggers_vec__act
 4.60%  Vtb_top___024root___eval_nba
 4.49%  VlTriggerScheduler::resume
 2.40%  VlTriggerScheduler::moveToResumeQueue
 2.20%  Vtb_top_tb_top___act_sequent__TOP__tb_top__269   (mixer link sampler)
 1.78%  Vtb_top_tb_top___nba_sequent__TOP__tb_top__18
```

The C++ model, the scoreboards and every DPI call together took less than
0.1% of the samples, so batching the model calls or moving them out of the
clock processes would not gain anything. The time went into Verilator's
scheduler. The build log warns about twelve delays whose value is not known at
compile time (`ZERODLY`). Since release 5.046, Verilator gives `#0` its
standard meaning (Verilator 5.046 release notes), and a design with such delays has most of its processes
evaluated in the active region, so that a zero wait can run between them.
`eval_act` is that region: a chain of several hundred trigger tests and the
logic under them, run again on every pass.

## Zero-delay scheduling

The option `--no-sched-zero-delay` tells Verilator that no delay is zero at
run time, and the logic moves back to the NBA region. Verilator then stops the
run with a `ZERODLY` error if a `#0` is reached after all. Two waits of the
fast build could round to zero:

- the mixer link waits until it is two words ahead of the pins, with the
  delay rounded to the picosecond. After the first words every target lies a
  whole word period ahead, but the second word's target can lie less than
  half a picosecond after time zero (once in about 40,000 runs). The wait is
  now skipped when it rounds to zero.
- the link pull pauses for a random 0 to 29 us, zero once in 29,001 pulls.
  A pause of zero is now skipped, with the same random draw.

The oscillators, the VCXO and the PLL model never wait zero time (their waits
are at least half a period, or rounded up). The case groups keep waits that
can round to zero, and they are no longer compiled into the fast builds (next
section). The bit-level build keeps zero-delay scheduling, because its DELAYF
waits zero time at tap 0 and its bit-level link lanes may do so at any bit
edge. A planted `#0`
(`build/tbtop/cifast/tb_top +limit_ms=0 +scenarios=bringup`, which makes the
time limit wait zero time) stopped the run as intended:

```
%Error-ZERODLY: tb/top/tb_top.sv:3: Design Verilated with '--no-sched-zero-delay', but #0 delay executed at runtime
Aborting...
```

The profile of the same scenario after the change, from about 12 ms:

```
22.43%  Vtb_top___024root___eval_triggers_vec__act
11.57%  Vtb_top___024root___eval_nba
 5.91%  VlTriggerScheduler::resume
 3.84%  VlTriggerScheduler::moveToResumeQueue
 2.81%  Vtb_top_tb_top___nba_sequent__TOP__tb_top__133   (mixer link sampler)
 2.17%  Vtb_top_tb_top___nba_sequent__TOP__tb_top__23
 0.55%  Vtb_top___024root___eval_act
```

A count with `perf probe` over 20 s of this build gave 1,287,492 time steps
and 6,081,461 passes of the active phase, 4.7 passes a time step. Each pass
evaluates 180 triggers and visits 30 trigger schedulers, 17 of them for the
waits of the case and coverage groups, whatever the scenario.

## Case and coverage groups

The case and coverage groups (`scenarios_cases.svh`, `scenarios_coverage.svh`)
run only on the bit-level build, but their code was compiled into the fast
build too. Their module-level watchers wait on the player commands, the
boundary, the raster line, the host writes and the register writes, and two
`always` blocks count bridge and memory clocks for the rate test. Each of those
events adds a trigger and a trigger scheduler that every pass of every time
step evaluates. The fast builds now leave both files out, with stubs that fail
a case or coverage group asked of a fast build. That leaves 159 triggers and
13 trigger schedulers. A trial build without the two files took 5.86 s of CPU
a simulated millisecond on the acceptance slice from 5 to 12 ms, started as
the build before it finished the same slice at 7.36 s (not side by side, load
27 to 31 for both).

## Link-time optimization

The scheduler's calls (`VlTriggerScheduler::resume`, `moveToResumeQueue`, the
delay queue) live in Verilator's run-time library, apart from the design, so
every pass calls each of them there. The fast builds are now compiled and linked
with `-flto`. In the profile of the final build `moveToResumeQueue` is gone,
inlined into the evaluation loop, which now runs inside `main`:

```
25.69%  Vtb_top___024root___eval_triggers_vec__act
15.35%  Vtb_top___024root___eval_nba
 5.60%  main
 3.65%  Vtb_top_tb_top___nba_sequent__TOP__tb_top__133   (mixer link sampler)
 3.08%  Vtb_top_tb_top___nba_sequent__TOP__tb_top__23
 3.04%  VlTriggerScheduler::resume
```

A trial build with zero-delay scheduling left out and `-flto` took 6.70 s of
CPU a simulated millisecond against 7.40 s without `-flto`, run side by side
(acceptance slice from 5 to 15 ms, load 22 to 31).

## Profile-guided optimization

Run 11 of the acceptance record had shown 7 to 15% from profile-guided
optimization, and it was not used then. After the steps above the evaluation
loop is one long chain of tests on trigger bits, most of them false, which is
the kind of code that a profile helps the compiler lay out. The full build is
now compiled first with `-fprofile-generate`, runs the first 12 ms of the
acceptance scenario (lock, settings commit, the first cue and uploads), and is
compiled again with `-fprofile-use` into the same object folder, since the
profile files are named after the objects. The profile run took 197 s of CPU.

Run side by side on the acceptance slice from 5 to 19 ms, at a load of 25 to
33, the build of cf36b14 took 4.69 s of CPU and 12.0 s of wall time a simulated
millisecond, and the same sources with the profile took 3.71 s and 8.5 s
(7.1 simulated ms a minute), 21% less CPU. The profile build also ran the full
field pair (below).

## Options measured and not taken

| Option | Result | Reason |
|---|---|---|
| `--threads 4` (before the other changes) | 232 s of CPU and 133 s of wall time to reach 1.0 ms of the acceptance scenario, against 63 s and 68 s on one thread, side by side at a load of 28 | Only the NBA logic is spread over threads, while the trigger evaluation and the scheduler stay on one, and the workers spin on a loaded machine. Not tried again after the changes |
| `-O3` | no gain, measured before (top-level testbench record, "Speed of the testbench") | |
| Word-level gearbox models | not built | They would change ECP5 cell models, which must stay as they are |

## What is left

In the profile of the final build, trigger evaluation (26%) and the NBA
dispatch (15%) still lead, and both follow the number of time steps, about
1,000 a simulated microsecond. Two testbench parts could still be trimmed:

- the mixer link sampler (`level_at`, 3.7% with its rounding) searches the
  word ring afresh at every ECLK edge for each of the five pairs.
- the uploader of the acceptance scenario polls the bridge queue every 20 ns
  while it waits, which makes about 50 time steps a simulated microsecond of
  its own. Waiting on bridge clock edges instead would remove them, but it
  moves the moments at which packets are queued, so the run would no longer
  repeat run 13 word for word.

The encoding of each upload (`BitWriter`, `code_samples`) runs in the
simulation thread and shows in profiles taken while an upload is prepared. It
could run ahead in a thread of its own. None of the three was changed.

## Speed

Each row that compares two builds ran them side by side, so both saw the same
machine load. The machine was shared with other jobs throughout, at a
load of 20 to 48 on 15 cores, so the wall times are long and vary, and the CPU
times are the better measure.

| Run | Load | Before | After |
|---|---|---|---|
| Acceptance slice, 10 to 28 ms, db4fce1 against zero-delay scheduling left out | 20 to 29 | 10.99 s CPU, 18.7 s wall a simulated ms | 7.58 s CPU, 14.5 s wall |
| Acceptance slice, 5 to 19 ms, db4fce1 against cf36b14 | 20 to 38 | 11.45 s CPU, 24.9 s wall a simulated ms (2.41 ms a minute) | 5.46 s CPU, 14.3 s wall (4.20 ms a minute) |
| `make tbtop-full`, 83.6 ms, db4fce1 against 785816f | 20 to 48 | 991 s CPU, 2,866 s wall | 656 s CPU, 2,032 s wall |
| `make tbtop-full`, 83.6 ms, cf36b14 (after the comparison above, alone) | 20 to 34 | | 427 s CPU, 983 s wall |
| `make tbtop-full`, 83.6 ms, with the profile (alone, later) | 28 to 33 | | 387 s CPU, 956 s wall |
| Acceptance slice, 5 to 19 ms, cf36b14 against the profile build | 25 to 33 | 4.69 s CPU, 12.0 s wall a simulated ms (5.0 ms a minute) | 3.71 s CPU, 8.5 s wall (7.1 ms a minute) |
| CI groups of `make tbtop-test` on cifast, eleven runs, db4fce1 against 785816f, then cf36b14 | 20 to 40 | 1,673 s CPU | 1,008 s CPU, then 715 s CPU |

The acceptance slice is the acceptance scenario run by hand with
`+limit_ms=20` (the make target's plusargs otherwise), timed from its progress
lines. Its first 5 ms are the link lock, and the comparison with the model
starts at about 11 ms, with uploads running from the first cue. Run 13 used
10.0 s of CPU a simulated millisecond on a nearly idle machine, against 11.45 s
for the same build in the slice above, so the load adds about a tenth to the CPU
time as well.

## Projection

The two side-by-side slices chain: the build of cf36b14 took 5.46/11.45 = 0.48
of the CPU time of the build that ran run 13, and the profile build 3.71/4.69 =
0.79 of cf36b14's, 0.38 in all. Scaled from run 13 (20,856 s), the 120 fields
need about 7,900 s, 2 h 11 min, on a machine as quiet as run 13's. At the load
of the last slice (7.1 simulated ms a minute) they would need about 4 h 55 min,
so the run still needs a quiet machine, or a core that other jobs leave to it,
to stay within four hours.

## Same results

Each log below was compared line by line with the log of the build before the
change, leaving out only Verilator's closing report (CPU and wall time, and
the line number of `$finish`, which the edit of `tb_top.sv` moved).

| Run | db4fce1 (before) | 785816f, cf36b14 and the profile build |
|---|---|---|
| CI groups of `make tbtop-test` on cifast (play, resets_bd, resets_mp, resets_first, link, cueloop, three planted faults, delay seeds 2 and 3), tallied as the make target does | 50 passed, 0 failed, 0 known misses | Every log identical, 50 passed, 0 failed, on 785816f and cf36b14 (the cifast build has no profile) |
| Planted faults | scoreboard, memory and reset port caught by their named checks | the same checks, the same lines |
| Program delay after three power-ups | 3,460,402, 3,460,408 and 3,460,420 ps (spread 18 ps) | the same |
| `make tbtop-full` | 5 passed, 0 failed, 3,706,766 words on link 0 and 3,706,765 on each clean link, 0 wrong, 0 underruns, 800,096 host words found in the parts, 4,905,373 bridge words to the card, 0 SDRAM violations | Log identical on all three builds |

The bit-level CI build takes the two waits of the first step and none of the
options. The same eleven runs on it (`make tbtop-test` on the ci flavour, built
from db4fce1 and from cf36b14 and run side by side) gave identical logs, 50
passed and 0 failed on both, in 2,843 and 2,875 s of CPU. `make tbtop-links`
on cf36b14 gave 3 passed, 0 failed, 28,865 words of the sampled receiver path
with none wrong and 32 that differ next to a tap step, as recorded before, and
caught its three planted faults.

A case group asked of the fast build of cf36b14
(`+scenarios=cases_commands`) ends with `case and coverage groups run on the
bit-level build only FAILED` and `1 passed, 1 failed`.

## Not checked

- The 120-field acceptance run itself was not run on the new build. Its time
  above is a projection from the slices.
- Only the first 20 simulated milliseconds of the acceptance scenario ran on
  the new build, so the raw stretch, the link pull and the read-back at the
  end ran only on the full field pair and the CI groups, which cover the same
  models at other sizes.
- Wall times depend on a load that other jobs set and that changed from
  minute to minute. Every before and after pair ran at the same time, except
  the last CI set and the last full field pair, which are given for their CPU
  time.
- `--threads` was tried only before the other changes, and not on an idle
  machine.
- The case groups (`make tbtop-cases`, `make tbtop-cases-full`) and the
  coverage run were not run. Their bench is the bit-level build, which changed
  only in the mixer link's wait above.
