# Firmware in the loop at 8,192-frame integrations

`make system-long` at d046677 (RTL and firmware of bc905a3), both cases side by side on one core each, beside
four place-and-route seeds. The binary took 4.8 minutes to build. The stimulus, the cases and the checks are
described in `doc/system_verification.rst`.

## Rejoin

The case passed with 77 checks and no failure, in 293 ms of device time and 56 minutes of simulation (88.8 us of
device time a second).

```
   10488.000 us pass: true weights in hold: antenna 1 delay 609 + -0.1756, total with geometry 1342.0014, residual 0.0016 sample, carrier phase residual -0.09 degrees
  138080.000 us pass: settled: combining loss 0.0001 dB from ideal over 6 members
  175770.400 us note: link 3 cut at frame 244294 for 50.0 ms
  225770.400 us pass: beam on the other five during the outage, 0 polls of ADMIT found other members
  226630.400 us pass: antenna 3 valid again at frame 254889
  288831.400 us pass: antenna 3 admitted at frame 267845, 1.582 integrations after its return (at most 2)
  292795.400 us pass: rejoined: antenna 4 delay 489 + 0.3951, total with geometry 1342.0121, residual 0.0314 sample, carrier phase residual 0.53 degrees
  292795.400 us pass: rejoined: combining loss 0.0002 dB from ideal over 6 members
  292876.400 us note: rejoin: FIT_CYCLES of the last fit 288614 (4.810 ms)
  292876.400 us pass: rejoin: 0 of 7 integrations committed later than 7.39 ms after their boundary, 0 without a commit, worst 4.932 ms
  292876.400 us pass: rejoin: 98 fit calls checked against the host build (42 measure, 7 update, 42 weights, 0 acquire, 0 poll, 6 restore), 0 differ
  292876.400 us pass: rejoin: 12781001 instructions retired in lock-step with the simulator, no halt
```

| After | Largest delay residual | Largest carrier phase residual | Combining loss |
|---|---|---|---|
| the true weights, in hold | 0.0016 sample | 0.09 degrees | 0.0000 dB |
| three integrations of tracking | 0.0773 sample | 0.36 degrees | 0.0001 dB |
| the rejoin of antenna 3 | 0.0594 sample | 0.53 degrees | 0.0002 dB |

The bounds are 0.5 sample, 10 degrees and 0.3 dB. Antenna 3 was admitted 1.582 integrations after its first valid
frame, within the requirement's two.

## The checker seen to fail

In a copy of the testbench at fad1596 the checker added 2 samples to antenna 3's geometric delay, with the sky
unchanged. The rejoin case then failed its first beam check, on the weights that the testbench itself had
written, and was stopped by a 300-second time-out:

```
  10488.000 us FAIL: true weights in hold: antenna 3 delay 396 + -0.0125, total with geometry 1344.0005, residual 1.6674 sample, carrier phase residual -82.21 degrees
  10488.000 us FAIL: true weights in hold: antenna 4 delay 489 + 0.3832, total with geometry 1342.0002, residual -0.3329 sample, carrier phase residual 11.40 degrees
```

## Acquisition

The case passed with 44 checks and no failure, in 1.491 s of device time and 4 hours 22 minutes of simulation
(95.7 us of device time a second). The firmware started from a blank flash, stepped each antenna's coarse delay
through its acquisition, left acquisition 282,113 frames (34.4 integrations) after it started, and admitted
antennas 1 to 5 together at frame 500,452, 35.553 integrations after the start, within the scenario's limit of
1,700 ms.

```
1361659.000 us pass: acquisition ended, MODE 0, 282113 frames after it started
1405535.000 us note: antenna 1 admitted at frame 500452, 35.553 integrations after the start of acquisition
1409497.000 us pass: admitted: antenna 5 delay 0 + 0.1301, total with geometry 1502.1151, residual 0.1419 sample, carrier phase residual -0.60 degrees
1409497.000 us pass: admitted: combining loss 0.0003 dB from ideal over 6 members
1491159.000 us pass: one integration later: combining loss 0.0001 dB from ideal over 6 members
1491241.000 us note: acquisition: FIT_CYCLES of the last fit 291588 (4.860 ms)
1491241.000 us pass: acquisition: 0 of 34 integrations committed later than 7.39 ms after their boundary, 0 without a commit, worst 4.951 ms
1491241.000 us pass: acquisition: 693 fit calls checked against the host build (402 measure, 67 update, 222 weights, 2 acquire, 0 poll, 0 restore), 0 differ
1491241.000 us pass: acquisition: 64523853 instructions retired in lock-step with the simulator, no halt
```

| After | Largest delay residual | Largest carrier phase residual | Combining loss |
|---|---|---|---|
| admission of every antenna | 0.1419 sample | 0.69 degrees | 0.0003 dB |
| one integration of tracking | 0.0543 sample | 0.38 degrees | 0.0001 dB |

The acquisition case's checks were not run with a planted fault. They share the checker of the rejoin case, whose
fault is above.

## Speed

A build with `--threads 4` reached 5 ms of device time in its first two minutes (about 42 us a second), while
the single-threaded build ran at about 72 us a second over its first ten minutes, so the cases run
single-threaded. The machine's other load varied through the runs.

## Rejoin again on the firmware that holds back a lost antenna

`make system-long-rejoin` was run at 4ef7001, whose RTL and firmware are those of 82e0889 (the firmware clears
`ADMIT_LOST` at every fit and holds back an antenna lost between its fit and its commit), and passed with 77
checks. Antenna 3 was admitted at frame 267,845, 1.582 integrations after its return as before, so the loss
before the fit did not hold it back. After the rejoin the residuals were within 0.057 sample and 0.60 degrees and
the combining loss 0.0002 dB from ideal over six members. The worst commit came 4.951 ms after its boundary, 98
fit calls equalled the host build and 12,777,944 instructions retired in lock-step. The acquisition case was not
run again on this firmware.

## Rejoin on the RTL and firmware of c3b4ffd

`make system-long` was run in an export of c3b4ffd (the accumulators' restart rule and acquisition's grid test),
beside place and route of run 19. The rejoin case passed with 77 checks in 68 minutes. Antenna 3 was admitted at
frame 267,845, 1.582 integrations after its return, the residuals after the rejoin were within 0.057 sample and
0.60 degrees, and the combining loss was 0.0002 dB from ideal over six members. The worst commit came 4.951 ms
after its boundary, 98 fit calls equalled the host build and 12,777,944 instructions retired in lock-step. No
`dp_rst` is asserted in this case, so it runs the running rule of the accumulators only.

## Acquisition on the RTL and firmware of c3b4ffd

The acquisition case of the same `make system-long` run passed with 44 checks in 1.491 s of device time (5 hours
15 minutes of simulation beside other runs). Acquisition ended 282,150 frames after it started, antennas 1 to 5
were admitted together at frame 500,500, 35.558 integrations after the start, and the combining loss was 0.0002
dB from ideal at admission and 0.0001 dB one integration later. No commit came later than 4.937 ms after its
boundary, 693 fit calls equalled the host build and 64,507,680 instructions retired in lock-step.
