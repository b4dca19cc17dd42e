// Four simulation threads for the power estimate's workload run
--threads 4
--build-threads 4
