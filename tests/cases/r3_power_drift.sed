# expect: workload .* differs from the base's 27.233 mW by
# A hundred milliwatts more in the workload window's total, as a change that switched much more logic would read
s/^POWER workload total_mw \([0-9]*\)\./POWER workload total_mw 1\1./
