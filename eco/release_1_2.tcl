# Release 1.2 in spare cells: IRQ_STATUS and IRQ_MASK bit 3 (WIN_DROP) and REVISION at 0x1A
#
# Each gate is {name master {pin net ...} output_pin output_net}. A net named eco_* is new, any
# other net is release 1.1's, named as in its final netlist. An input pin that is not listed
# stays on the spare cluster's tie, so a mux input left out reads 0. The flops keep their clock
# pin on the leaf where they sit, and @reset is the nearest register file flop's reset net.

# Bit 3 of IRQ_MASK, loaded with command bit 3 on a write to IRQ_MASK (_04152_ is low then)
set eco_flops {
    {irq_status_3 {D eco_irq_status_3_next RESET_B @reset} Q {u_reg_file.irq_status\[3\]} {u_reg_file.irq_status\[2\]$_DFF_PN0_}}
    {irq_mask_3 {D eco_irq_mask_3_next RESET_B @reset} Q {u_reg_file.irq_mask\[3\]} {u_reg_file.irq_mask\[2\]$_DFFE_PN0P_}}
}

set eco_gates {
    {mask_3_next sg13g2_mux2_1 {S _04152_ A0 {spi_cmd_data\[3\]} A1 {u_reg_file.irq_mask\[3\]}} X eco_irq_mask_3_next}

    {status_3_keep sg13g2_nand2_2 {A _03114_ B {spi_cmd_data\[3\]}} Y eco_irq_status_3_keep}
    {status_3_held_n sg13g2_nand2_2 {A {u_reg_file.irq_status\[3\]} B eco_irq_status_3_keep} Y eco_irq_status_3_held_n}
    {status_3_held sg13g2_inv_2 {A eco_irq_status_3_held_n} Y eco_irq_status_3_held}
    {status_3_next_n sg13g2_nor2_2 {A u_dispatch.drop_pulse B eco_irq_status_3_held} Y eco_irq_status_3_next_n}
    {status_3_next sg13g2_inv_2 {A eco_irq_status_3_next_n} Y eco_irq_status_3_next}

    {irq_3_n sg13g2_nand2_2 {A {u_reg_file.irq_status\[3\]} B {u_reg_file.irq_mask\[3\]}} Y eco_irq_3_n}
    {irq_terms_1_3 sg13g2_mux2_1 {S eco_irq_3_n A1 _03893_} X eco_irq_terms_1_3}

    {read_status_3_n sg13g2_nand2_2 {A _03113_ B {u_reg_file.irq_status\[3\]}} Y eco_read_status_3_n}
    {read_mask_3_n sg13g2_nand2_2 {A _04151_ B {u_reg_file.irq_mask\[3\]}} Y eco_read_mask_3_n}
    {read_bit_3 sg13g2_nand2_2 {A eco_read_status_3_n B eco_read_mask_3_n} Y eco_read_bit_3}
    {read_terms_3 sg13g2_mux2_1 {S eco_read_bit_3 A0 _06972_} X eco_read_terms_3}

    {revision_low sg13g2_nor2_2 {A _02533_ B _02172_} Y eco_revision_low}
    {revision_high sg13g2_nor2_2 {A {spi_cmd_addr\[2\]} B _03974_} Y eco_revision_high}
    {revision_n sg13g2_nand2_2 {A eco_revision_low B eco_revision_high} Y eco_revision_n}
    {revision sg13g2_inv_2 {A eco_revision_n} Y eco_revision}
    {read_terms_1_n sg13g2_inv_2 {A _07026_} Y eco_read_terms_1_n}
    {read_terms_1 sg13g2_nor2_2 {A eco_read_terms_1_n B eco_revision} Y eco_read_terms_1}
    {read_terms_8_n sg13g2_inv_2 {A _06865_} Y eco_read_terms_8_n}
    {read_terms_8 sg13g2_nor2_2 {A eco_read_terms_8_n B eco_revision} Y eco_read_terms_8}
}

# Pins of release 1.1's cells that move to the new nets
set eco_rewires {
    {_19393_ A eco_irq_terms_1_3}
    {_23054_ A eco_read_terms_3}
    {_23107_ D eco_read_terms_1}
    {_22940_ A eco_read_terms_8}
}

# Spares whose pins the route of trial fifteenth-1 could not reach past the base's wires, which
# the check of open pins in the ECO script does not see
set eco_unreachable {spare_18_4 spare_19_2 spare_19_4 spare_19_5 spare_23_4 spare_25_1}
