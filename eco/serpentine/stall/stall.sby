[tasks]
port default
sequencer default
job0 job default
job1 job default
job2 job default
job3 job default
drain0 drain default
drain1 drain default
drain2 drain default
drain3 drain default
lane0 lane lanes default
lane1 lane lanes default
lane2 lane lanes default
lane3 lane lanes default
lane_below lane
lane_mutant lane

[options]
multiclock on
mode prove
timeout 600
job: depth 8
drain: depth 30
lane: depth 8

[engines]
port: abc pdr
sequencer: abc pdr
job: smtbmc yices
drain: smtbmc yices
lane: smtbmc yices

[script]
port: read -formal lme_sync.sv lme_reset_sync.sv lme_margin_port.sv port.sv
port: prep -top stall_port
sequencer: read -formal lme_clock_gate.sv ICGx2_ASAP7_75t_R.v lme_sweep_seq.sv sequencer.sv
sequencer: hierarchy -top stall_sequencer
sequencer: proc
sequencer: flatten
sequencer: connect -set seen_step u_seq.step
sequencer: prep -top stall_sequencer
job: read -formal lme_clock_gate.sv ICGx2_ASAP7_75t_R.v lme_copy_engine.sv job.sv
job1: chparam -set LANE 1 stall_job
job2: chparam -set LANE 2 stall_job
job3: chparam -set LANE 3 stall_job
job: hierarchy -top stall_job
job: proc
job: flatten
job: connect -set seen_started u_copy.job_started
job: connect -set seen_copy u_copy.job_copy
job: prep -top stall_job
drain: read -formal lme_clock_gate.sv ICGx2_ASAP7_75t_R.v lme_update_queue.sv lme_copy_engine.sv drain.sv
drain1: chparam -set LANE 1 stall_drain
drain2: chparam -set LANE 2 stall_drain
drain3: chparam -set LANE 3 stall_drain
drain: hierarchy -top stall_drain
drain: proc
drain: flatten
drain: connect -set seen_count u_queue.count
drain: connect -set seen_read u_queue.read_pointer
drain: connect -set seen_write u_queue.write_pointer
drain: prep -top stall_drain
lanes: read -formal lme_clock_gate.sv ICGx2_ASAP7_75t_R.v lme_sweep_seq.sv lme_update_queue.sv lme_copy_engine.sv lane.sv
lane_below: read -formal -DSTALL_LIMIT=373 lme_clock_gate.sv ICGx2_ASAP7_75t_R.v lme_sweep_seq.sv lme_update_queue.sv lme_copy_engine.sv lane.sv
lane_mutant: read -formal lme_clock_gate.sv ICGx2_ASAP7_75t_R.v mutant_sweep_seq.sv lme_update_queue.sv lme_copy_engine.sv lane.sv
lane1: chparam -set LANE 1 stall_lane
lane2: chparam -set LANE 2 stall_lane
lane3: chparam -set LANE 3 stall_lane
lane: hierarchy -top stall_lane
lane: proc
lane: flatten
lane: connect -set seen_step u_seq.step
lane: connect -set seen_count u_queue.count
lane: prep -top stall_lane

[files]
build/eco/serpentine/rtl/lme_sync.sv
build/eco/serpentine/rtl/lme_reset_sync.sv
build/eco/serpentine/rtl/lme_clock_gate.sv
build/eco/serpentine/rtl/lme_margin_port.sv
build/eco/serpentine/rtl/lme_sweep_seq.sv
build/eco/serpentine/rtl/lme_update_queue.sv
build/eco/serpentine/rtl/lme_copy_engine.sv
tb/models/ICGx2_ASAP7_75t_R.v
eco/serpentine/stall/port.sv
eco/serpentine/stall/sequencer.sv
eco/serpentine/stall/job.sv
eco/serpentine/stall/drain.sv
eco/serpentine/stall/lane.sv
lane_mutant: mutant_sweep_seq.sv build/eco/serpentine/stall/mutant/lme_sweep_seq.sv
