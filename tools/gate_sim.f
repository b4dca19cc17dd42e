// One simulation thread for the gate-level checks
--threads 1
--build-threads 1
