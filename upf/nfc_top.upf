upf_version 2.1

# domains
create_power_domain PD_TOP -include_scope
create_power_domain PD_RT -elements {u_bank0 u_bank1 u_bank2 u_bank3}

# supply ports and nets
create_supply_port VDD -direction in
create_supply_port VDD_RT -direction in
create_supply_port VSS -direction in

create_supply_net VDD
create_supply_net VDD_RT
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VDD_RT -ports VDD_RT
connect_supply_net VSS -ports VSS

# domain supplies
set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_RT -primary_power_net VDD_RT -primary_ground_net VSS

# power states
# VDD_RT is switched by the regulator outside the block, so the block contains no power switch.
add_port_state VDD -state {ON 0.70}
add_port_state VDD_RT -state {ON 0.70} -state {OFF off}
add_port_state VSS -state {GND 0.00}

create_pst nfc_states -supplies {VDD VDD_RT VSS}
add_pst_state banks_on -pst nfc_states -state {ON ON GND}
add_pst_state banks_off -pst nfc_states -state {ON OFF GND}

# bank output clamps
# The clamps are AND gates written in the RTL (u_iso, on VDD), which drive every bank output low
# while u_iso/clamp_pass is low. This strategy describes those gates, so no isolation cell may be inserted for it.
set_isolation clamp_bank_outputs -domain PD_RT \
  -applies_to outputs \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -clamp_value 0 \
  -isolation_signal u_iso/clamp_pass -isolation_sense low \
  -location parent

# bank input holds
# The holds are also RTL AND gates in u_iso on VDD. They keep every bank input low while u_iso/hold_pass
# is low, and the bank clock (an ICG on VDD) and the bank reset are held low with them.
set_isolation hold_bank_inputs -domain PD_RT \
  -applies_to inputs \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -clamp_value 0 \
  -isolation_signal u_iso/hold_pass -isolation_sense low \
  -location parent

# miss and fill clamps and holds
# The same gates in the east strip take copies of the isolation and hold registers, u_iso/link_clamp_pass
# and u_iso/link_hold_pass, placed beside them across the die from the column.
set_isolation clamp_link_outputs -domain PD_RT \
  -elements {u_bank0/miss_valid u_bank0/miss_addr u_bank0/miss_id u_bank0/fill_credit
             u_bank1/miss_valid u_bank1/miss_addr u_bank1/miss_id u_bank1/fill_credit
             u_bank2/miss_valid u_bank2/miss_addr u_bank2/miss_id u_bank2/fill_credit
             u_bank3/miss_valid u_bank3/miss_addr u_bank3/miss_id u_bank3/fill_credit} \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -clamp_value 0 \
  -isolation_signal u_iso/link_clamp_pass -isolation_sense low \
  -location parent

set_isolation hold_link_inputs -domain PD_RT \
  -elements {u_bank0/miss_ready u_bank0/fill_valid u_bank0/fill_id u_bank0/fill_beat u_bank0/fill_data
             u_bank1/miss_ready u_bank1/fill_valid u_bank1/fill_id u_bank1/fill_beat u_bank1/fill_data
             u_bank2/miss_ready u_bank2/fill_valid u_bank2/fill_id u_bank2/fill_beat u_bank2/fill_data
             u_bank3/miss_ready u_bank3/fill_valid u_bank3/fill_id u_bank3/fill_beat u_bank3/fill_data} \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -clamp_value 0 \
  -isolation_signal u_iso/link_hold_pass -isolation_sense low \
  -location parent

# level shifters
# both domains run at the same voltage
set_level_shifter no_shift_rt -domain PD_RT -applies_to both -no_shift
