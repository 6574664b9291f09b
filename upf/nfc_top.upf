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

# bank pins
# Every bank pin is named by exactly one strategy below. The clamps and holds are AND gates written in the
# RTL (u_iso, on VDD), one per bit, and the strategies describe those gates, so no isolation cell may be
# inserted for them. The gates of bank b take bit b of the pass signals.

# bank output clamps
set_isolation clamp_bank0_outputs -domain PD_RT \
  -elements {u_bank0/lane_ready u_bank0/port_ready u_bank0/beat_valid u_bank0/beat_index u_bank0/beat_data
             u_bank0/beat_mask u_bank0/idle u_bank0/error u_bank0/bist_done u_bank0/bist_fail} \
  -applies_to outputs \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -clamp_value 0 \
  -isolation_signal {u_iso/clamp_pass[0]} -isolation_sense low \
  -location parent

set_isolation clamp_bank1_outputs -domain PD_RT \
  -elements {u_bank1/lane_ready u_bank1/port_ready u_bank1/beat_valid u_bank1/beat_index u_bank1/beat_data
             u_bank1/beat_mask u_bank1/idle u_bank1/error u_bank1/bist_done u_bank1/bist_fail} \
  -applies_to outputs \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -clamp_value 0 \
  -isolation_signal {u_iso/clamp_pass[1]} -isolation_sense low \
  -location parent

set_isolation clamp_bank2_outputs -domain PD_RT \
  -elements {u_bank2/lane_ready u_bank2/port_ready u_bank2/beat_valid u_bank2/beat_index u_bank2/beat_data
             u_bank2/beat_mask u_bank2/idle u_bank2/error u_bank2/bist_done u_bank2/bist_fail} \
  -applies_to outputs \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -clamp_value 0 \
  -isolation_signal {u_iso/clamp_pass[2]} -isolation_sense low \
  -location parent

set_isolation clamp_bank3_outputs -domain PD_RT \
  -elements {u_bank3/lane_ready u_bank3/port_ready u_bank3/beat_valid u_bank3/beat_index u_bank3/beat_data
             u_bank3/beat_mask u_bank3/idle u_bank3/error u_bank3/bist_done u_bank3/bist_fail} \
  -applies_to outputs \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -clamp_value 0 \
  -isolation_signal {u_iso/clamp_pass[3]} -isolation_sense low \
  -location parent

# bank input holds
set_isolation hold_bank0_inputs -domain PD_RT \
  -elements {u_bank0/lane0_valid u_bank0/lane0_addr u_bank0/lane0_slot u_bank0/lane1_valid u_bank0/lane1_addr
             u_bank0/lane1_slot u_bank0/grant_valid u_bank0/grant_port u_bank0/served_ports u_bank0/bist_start
             u_bank0/scan_en} \
  -applies_to inputs \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -clamp_value 0 \
  -isolation_signal {u_iso/hold_pass[0]} -isolation_sense low \
  -location parent

set_isolation hold_bank1_inputs -domain PD_RT \
  -elements {u_bank1/lane0_valid u_bank1/lane0_addr u_bank1/lane0_slot u_bank1/lane1_valid u_bank1/lane1_addr
             u_bank1/lane1_slot u_bank1/grant_valid u_bank1/grant_port u_bank1/served_ports u_bank1/bist_start
             u_bank1/scan_en} \
  -applies_to inputs \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -clamp_value 0 \
  -isolation_signal {u_iso/hold_pass[1]} -isolation_sense low \
  -location parent

set_isolation hold_bank2_inputs -domain PD_RT \
  -elements {u_bank2/lane0_valid u_bank2/lane0_addr u_bank2/lane0_slot u_bank2/lane1_valid u_bank2/lane1_addr
             u_bank2/lane1_slot u_bank2/grant_valid u_bank2/grant_port u_bank2/served_ports u_bank2/bist_start
             u_bank2/scan_en} \
  -applies_to inputs \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -clamp_value 0 \
  -isolation_signal {u_iso/hold_pass[2]} -isolation_sense low \
  -location parent

set_isolation hold_bank3_inputs -domain PD_RT \
  -elements {u_bank3/lane0_valid u_bank3/lane0_addr u_bank3/lane0_slot u_bank3/lane1_valid u_bank3/lane1_addr
             u_bank3/lane1_slot u_bank3/grant_valid u_bank3/grant_port u_bank3/served_ports u_bank3/bist_start
             u_bank3/scan_en} \
  -applies_to inputs \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -clamp_value 0 \
  -isolation_signal {u_iso/hold_pass[3]} -isolation_sense low \
  -location parent

# miss and fill clamps and holds
# The same gates in the east strip take copies of the isolation and hold registers, u_iso/link_clamp_pass
# and u_iso/link_hold_pass, placed beside them across the die from the column.
set_isolation clamp_link0_outputs -domain PD_RT \
  -elements {u_bank0/miss_valid u_bank0/miss_addr u_bank0/miss_id u_bank0/fill_credit} \
  -applies_to outputs \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -clamp_value 0 \
  -isolation_signal {u_iso/link_clamp_pass[0]} -isolation_sense low \
  -location parent

set_isolation clamp_link1_outputs -domain PD_RT \
  -elements {u_bank1/miss_valid u_bank1/miss_addr u_bank1/miss_id u_bank1/fill_credit} \
  -applies_to outputs \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -clamp_value 0 \
  -isolation_signal {u_iso/link_clamp_pass[1]} -isolation_sense low \
  -location parent

set_isolation clamp_link2_outputs -domain PD_RT \
  -elements {u_bank2/miss_valid u_bank2/miss_addr u_bank2/miss_id u_bank2/fill_credit} \
  -applies_to outputs \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -clamp_value 0 \
  -isolation_signal {u_iso/link_clamp_pass[2]} -isolation_sense low \
  -location parent

set_isolation clamp_link3_outputs -domain PD_RT \
  -elements {u_bank3/miss_valid u_bank3/miss_addr u_bank3/miss_id u_bank3/fill_credit} \
  -applies_to outputs \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -clamp_value 0 \
  -isolation_signal {u_iso/link_clamp_pass[3]} -isolation_sense low \
  -location parent

set_isolation hold_link0_inputs -domain PD_RT \
  -elements {u_bank0/miss_ready u_bank0/fill_valid u_bank0/fill_id u_bank0/fill_beat u_bank0/fill_data} \
  -applies_to inputs \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -clamp_value 0 \
  -isolation_signal {u_iso/link_hold_pass[0]} -isolation_sense low \
  -location parent

set_isolation hold_link1_inputs -domain PD_RT \
  -elements {u_bank1/miss_ready u_bank1/fill_valid u_bank1/fill_id u_bank1/fill_beat u_bank1/fill_data} \
  -applies_to inputs \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -clamp_value 0 \
  -isolation_signal {u_iso/link_hold_pass[1]} -isolation_sense low \
  -location parent

set_isolation hold_link2_inputs -domain PD_RT \
  -elements {u_bank2/miss_ready u_bank2/fill_valid u_bank2/fill_id u_bank2/fill_beat u_bank2/fill_data} \
  -applies_to inputs \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -clamp_value 0 \
  -isolation_signal {u_iso/link_hold_pass[2]} -isolation_sense low \
  -location parent

set_isolation hold_link3_inputs -domain PD_RT \
  -elements {u_bank3/miss_ready u_bank3/fill_valid u_bank3/fill_id u_bank3/fill_beat u_bank3/fill_data} \
  -applies_to inputs \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -clamp_value 0 \
  -isolation_signal {u_iso/link_hold_pass[3]} -isolation_sense low \
  -location parent

# scan chain clamps and holds
# The scan gates pass only while test_mode is 1, whatever the isolation and hold registers hold, so the
# scan pins of the banks read 0 in use with the banks on or off.
set_isolation clamp_scan_outputs -domain PD_RT \
  -elements {u_bank0/scan_out u_bank1/scan_out u_bank2/scan_out u_bank3/scan_out} \
  -applies_to outputs \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -clamp_value 0 \
  -isolation_signal test_mode -isolation_sense low \
  -location parent

set_isolation hold_scan_inputs -domain PD_RT \
  -elements {u_bank0/scan_in u_bank1/scan_in u_bank2/scan_in u_bank3/scan_in} \
  -applies_to inputs \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -clamp_value 0 \
  -isolation_signal test_mode -isolation_sense low \
  -location parent

# pins without isolation
# The bank clock passes a clock gate on VDD, which stops it low while bank_clock_enable is low, and the
# bank reset is bank_reset_n OR test_mode, which the sequencer holds low while the banks are off. test_mode
# enters the banks with no gate, and it also opens the clock gate and lifts the reset, so the chip must keep
# test_mode at 0 whenever VDD_RT is off.
set_isolation bank_pins_not_isolated -domain PD_RT \
  -elements {u_bank0/clk u_bank0/rst_n u_bank0/test_mode u_bank1/clk u_bank1/rst_n u_bank1/test_mode u_bank2/clk
             u_bank2/rst_n u_bank2/test_mode u_bank3/clk u_bank3/rst_n u_bank3/test_mode} \
  -no_isolation

# level shifters
# both domains run at the same voltage
set_level_shifter no_shift_rt -domain PD_RT -applies_to both -no_shift
