# System testbench: the reload case

The `reload` case of `tb_system` converges the fit, lets the firmware save its beam-state record, reloads the
device with `BOOT_PRIMARY` through the testbench's reconfiguration model and compares the beam's group delay and
output latency after the restart (`doc/system_verification.rst`, Reload from flash). No run has reached the
end of the case yet.

## Runs

| Build | Run | Result | Wall time | Device time |
|---|---|---|---|---|
| before e35540b, configuration state forced | reload | no record with six antennas saved by 74 ms, stopped | 64 min | 74 ms |
| e35540b (642abf0b5397) | reload, nominal+pps+link, flash | antenna 1 left the beam at update 6, stopped | 26 min | 50 ms |
| 768e9d5 (86f054197464) | reload | record with six saved at 67.3 ms, snapshot check bound to fail, running at the last commit | over 50 min | over 83 ms |
| 768e9d5 (86f054197464) | nominal+pps+link | as the run without a fault up to 82 ms, stopped for the next build | 49 min | 82 ms |
| 768e9d5 (86f054197464) | flash | record check fails as planted (mask 00), stopped at 82 ms | 49 min | 82 ms |

```
57278.000 us note: update 7, applied admit mask 111111, record mask 15
64878.000 us note: update 8, applied admit mask 111111, record mask 3d
67278.000 us note: beam-state record at ff4000, saved mask 3f, after 8 updates
67278.000 us pass: beam-state record in flash with every antenna saved (mask 3f)
```

## Causes and fixes

- The first build forced the configuration-only state during the hold. With a whole host transaction inlined
  at every call of the case, Verilator's C++ took 18 minutes to compile. The case now writes the values at the
  start and end of the hold and sends its register accesses through one process, and the build takes 7 min
  46 s.
- The links of the system testbench run -75 to +75 ppm off the station's frequency. Antenna 1's link at -75 ppm
  drains its elastic FIFO about 43 ms after alignment, realigns and rejoins with its fit count at zero, so six
  antennas were never saved together. The case now sets every link to the station's frequency, as the
  digitizers are locked to it.
- A snapshot of all six antennas' delays and weight rows takes about 10 ms, longer than the 7.4 ms between
  updates at 512-frame integrations, so the check that one commit covers it cannot pass. Each antenna is now
  read on its own with the same guard. That change builds and has not been run.

The run without a fault went on. Its snapshot check failed four times and then:

```
133255.000 us note: before: antenna 3 member, delay 341 + 0.3283, aligned 491.9283, nominal 00960000, offset 0059e0e4, phase offset 71d8
133255.000 us FAIL: before: members aligned within 148.6141 sample of their mean (bound 0.50)
133355.000 us FAIL: before: output latency 1000000000.00 to -1000000000.00 samples over 0 data superframes
133660.966 us note: PROGRAMN low, configuration 1 starts
cpu_lockstep: MISMATCH at retired instruction 6368098: store data
141845.966 us pass: after reload: ARP reply from the device
142357.966 us pass: after reload: links trained 011111, expected 011111
```

- The system scenario's signal is one carrier, which gives the fit no delay, so the delays walked by up to
  90 samples while the carrier stayed in phase. The group delay needs a wideband stimulus. Not fixed.
- No data superframe was decoded from the beam link in 100 us. Cause not found.
- The testbench zeroed the RTL register file at configuration while the simulator kept its registers, and crt0
  stores s0 before writing it. The register file is now left as it is. Builds, not run.

## Not run

The end of the case, so the latency, group-delay, admission and offset checks after the reload, and the planted
faults `nominal`, `pps` and `link`.
