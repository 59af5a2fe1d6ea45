# Release 1.2.1 in spare cells: BIST starts only with no read-out in progress
#
# The format is release 1.2's (eco/release_1_2.tcl). Nets are named as in release 1.2's final
# netlist. The AND4 _19384_ drives _00403_, the BIST start condition of release 1.2, onto the D
# pin of the start pulse flop, through whatever hold delay cells the base's repairs put there;
# that net's name is the repair's and so is read from the database. The condition is inverted
# and NORed with readout_busy, which passes it only while no read-out is in progress, and the
# gates go after the delay cells, which keep the condition's hold margin.
#
# The NOR2 left nearest the register file lies about 400 um from the flop. Driving D from it
# put a Metal3 run on the D pin alone over the kit's cumulative antenna ratio (202 against 200,
# trial sixteenth-2), so an inverter pair carries the result to a spare beside the flop, whose
# input gate is twice the D pin's. A MUX2 would be one cell, but the nearest one that the route
# can reach lies 800 um away (trial sixteenth-1).
set eco_flops {}

set start_flop {u_reg_file.bist_start_pulse$_DFF_PN0_}
set start_condition [[[[ord::get_db_block] findInst $start_flop] findITerm D] getNet]
if {$start_condition eq "NULL"} {
    error "release 1.2.1: the D pin of $start_flop has no net"
}
set start_condition [$start_condition getName]
puts "release 1.2.1: the start condition reaches $start_flop/D on $start_condition"

set eco_gates [subst -nocommands {
    {bist_start_n sg13g2_inv_2 {A $start_condition} Y eco_bist_start_n}
    {bist_start_next_n sg13g2_nor2_2 {A readout_busy B eco_bist_start_n} Y eco_bist_start_next_n}
    {bist_start_held_n sg13g2_inv_2 {A eco_bist_start_next_n} Y eco_bist_start_held_n}
    {bist_start_next sg13g2_inv_2 {A eco_bist_start_held_n} Y eco_bist_start_next}
}]

set eco_rewires {
    {{u_reg_file.bist_start_pulse$_DFF_PN0_} D eco_bist_start_next}
}

# Spares that release 1.2's route could not reach past the base's wires
set eco_unreachable {spare_18_4 spare_19_2 spare_19_4 spare_19_5 spare_23_4 spare_25_1}
