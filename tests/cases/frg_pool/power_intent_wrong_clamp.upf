# Bad power intent for the check: worker 2 isolated in its own domain, worker 3 clamped to 1

upf_version 2.1
set_design_top frg_pool
set_scope .

# Supply ports and nets
create_supply_port VDD -direction in
create_supply_port VDD_FRAG -direction in
create_supply_port VSS -direction in
create_supply_net VDD
create_supply_net VDD_FRAG
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_FRAG -ports VDD_FRAG
connect_supply_net VSS -ports VSS

# Supply sets
create_supply_set ss_always_on -function {power VDD} -function {ground VSS}
create_supply_set ss_frag -function {power VDD_FRAG} -function {ground VSS}

# Always-on domain: the top's logic, the reorder SRAMs and the clamps
create_power_domain PD_TOP -include_scope -supply {primary ss_always_on}

# Switched domain: the four workers, on one board-controlled rail
create_power_domain PD_FRAG -elements {u_worker0 u_worker1 u_worker2 u_worker3} -supply {primary ss_frag}

# Rail states
add_power_state ss_always_on -state {ON -supply_expr {power == {FULL_ON 0.70} && ground == {FULL_ON 0.00}}}
add_power_state ss_frag -state {ON -supply_expr {power == {FULL_ON 0.70} && ground == {FULL_ON 0.00}}}
add_power_state ss_frag -state {OFF -supply_expr {power == {OFF} && ground == {FULL_ON 0.00}}}

# Both rails run at the same voltage, so no level shifters are needed.
set_level_shifter frag_no_shift -domain PD_FRAG -applies_to both -no_shift

# Worker isolation
# Each worker's outputs are clamped to 0 in the parent by AND gates that the RTL
# instantiates, powered from VDD. The enable of each worker comes from its
# sequencer's register in the always-on domain and is low while the worker is off.
set_isolation iso_worker0 -domain PD_FRAG -elements {u_worker0} -applies_to outputs -clamp_value 0 -isolation_signal worker_pass[0] -isolation_sense low -isolation_supply ss_always_on -location parent
set_isolation iso_worker1 -domain PD_FRAG -elements {u_worker1} -applies_to outputs -clamp_value 0 -isolation_signal worker_pass[1] -isolation_sense low -isolation_supply ss_always_on -location parent
set_isolation iso_worker2 -domain PD_FRAG -elements {u_worker2} -applies_to outputs -clamp_value 0 -isolation_signal worker_pass[2] -isolation_sense low -isolation_supply ss_always_on -location self
set_isolation iso_worker3 -domain PD_FRAG -elements {u_worker3} -applies_to outputs -clamp_value 1 -isolation_signal worker_pass[3] -isolation_sense low -isolation_supply ss_always_on -location parent

# Map the strategies onto the instantiated clamp cells
use_interface_cell clamp_worker0 -strategy iso_worker0 -domain PD_FRAG -lib_cells {AND2x2_ASAP7_75t_R}
use_interface_cell clamp_worker1 -strategy iso_worker1 -domain PD_FRAG -lib_cells {AND2x2_ASAP7_75t_R}
use_interface_cell clamp_worker2 -strategy iso_worker2 -domain PD_FRAG -lib_cells {AND2x2_ASAP7_75t_R}
use_interface_cell clamp_worker3 -strategy iso_worker3 -domain PD_FRAG -lib_cells {AND2x2_ASAP7_75t_R}
