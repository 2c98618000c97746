# ==========================================================================
# pin_order.tcl : written pin order of the megrim_dbf edges
# ==========================================================================

# Each group names its edge, the gap of the floorplan that it faces and its
# pins in order: south to north on the west and east edges, west to east on
# the south edge. A range name[a:b] runs from bit a to bit b.

set pin_groups {
    {west  west_gap_south  {clk rst_n}}

    {west  channel_0  {
        ch_data[0:15]   ch_data[32:47]
        ch_valid        win_strobe
        ch_data[16:31]  ch_data[48:63]
    }}

    {west  channel_1  {
        ch_data[64:79]  ch_data[96:111]
        ch_data[80:95]  ch_data[112:127]
    }}

    {south  test_gap  {
        test_mode  scan_en
        scan_in[0:8]
        scan_out[0:8]
    }}

    {south  apb_edge  {
        pclk  presetn
        apb_psel  apb_penable  apb_pwrite  apb_pprot[0:2]
        apb_paddr[0:15]
        apb_pstrb[0:3]
        apb_pwdata[0:31]
        apb_prdata[0:31]
        apb_pready  apb_pslverr
    }}

    {east  beam_edge  {
        beam_data[0:31]
        beam_valid
    }}
}
