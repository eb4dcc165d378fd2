// STRAY_FILL and ID revision patch
`default_nettype none

module stray_fill_patch (
    input  wire word8,
    input  wire word9,
    input  wire word39,
    input  wire id_selected,
    input  wire occupancy_selected,
    input  wire local_room,
    input  wire write_bit,
    input  wire drop,
    input  wire reset_n,
    input  wire stray_q,
    output wire word8_new,
    output wire word9_new,
    output wire word39_new,
    output wire stray_next
);

    // ID low byte 0x31 to 0x32
    assign word8_new = word8 & ~id_selected;
    assign word9_new = word9 | id_selected;

    // OCCUPANCY bit 31
    assign word39_new = word39 | (stray_q & occupancy_selected);

    // Set by a dropped fill, cleared by a read of OCCUPANCY
    assign stray_next = reset_n & (drop | (stray_q & ~(occupancy_selected & local_room & ~write_bit)));

endmodule

`default_nettype wire
