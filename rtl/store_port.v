// Template store arbitration

module store_port (
    input  wire [3:0]   claim,
    input  wire [31:0]  claim_row,
    input  wire         eng_req,
    input  wire [3:0]   eng_banks,
    input  wire         eng_write,
    input  wire [31:0]  eng_row,
    input  wire [511:0] eng_wdata,
    output wire         eng_grant,
    output wire [3:0]   bank_ce,
    output wire [3:0]   bank_we,
    output wire [31:0]  bank_addr,
    output wire [511:0] bank_wdata
);

    wire [3:0] eng_take;

    // Grant the engine only when it meets no lookup claim
    assign eng_grant = eng_req & ~|(eng_banks & claim);
    assign eng_take = {4{eng_grant}} & eng_banks;

    // Drive the bank pins, lookup first
    assign bank_ce = claim | eng_take;
    assign bank_we = eng_take & {4{eng_write}};

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            assign bank_addr[8*bank +: 8] = claim[bank] ? claim_row[8*bank +: 8] : eng_row[8*bank +: 8];
        end
    endgenerate

    // Pass write data straight through because a bank ignores it unless written
    assign bank_wdata = eng_wdata;

endmodule
