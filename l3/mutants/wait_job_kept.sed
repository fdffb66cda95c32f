# aoa.sv
# the stall count of a job is not cleared at done
s/^        job_wait <= '0;$/        job_wait <= job_wait;/
