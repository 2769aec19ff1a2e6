module cre_slice_banks (
  input  logic         clk,
  input  logic         read_valid,
  input  logic [1:0]   read_beat,
  input  logic [7:0]   read_slot,
  input  logic         write_valid,
  input  logic [1:0]   write_beat,
  input  logic [7:0]   write_slot,
  input  logic [127:0] write_data,
  input  logic [3:0]   scrub_write,
  input  logic [7:0]   scrub_slot,
  output logic [3:0]   bank_busy,
  output logic [511:0] bank_data
);

  logic [3:0]   bank_read;
  logic [3:0]   bank_write;
  logic [3:0]   enable;
  logic [3:0]   write;
  logic [7:0]   slot [4];
  logic [127:0] word [4];

  // port select
  for (genvar k = 0; k < 4; k++) begin : g_port
    assign bank_read[k] = read_valid && read_beat == 2'(k);
    assign bank_write[k] = write_valid && write_beat == 2'(k);
    assign bank_busy[k] = bank_read[k] || bank_write[k];
    assign enable[k] = bank_busy[k] || scrub_write[k];
    assign write[k] = bank_write[k] || scrub_write[k];
    assign slot[k] = bank_write[k] ? write_slot : (bank_read[k] ? read_slot : scrub_slot);
    assign word[k] = bank_write[k] ? write_data : 128'd0;
  end

  cre_sram_256x128 u_bank0 (
    .clk   (clk),
    .ce    (enable[0]),
    .we    (write[0]),
    .addr  (slot[0]),
    .wdata (word[0]),
    .rdata (bank_data[127:0])
  );

  cre_sram_256x128 u_bank1 (
    .clk   (clk),
    .ce    (enable[1]),
    .we    (write[1]),
    .addr  (slot[1]),
    .wdata (word[1]),
    .rdata (bank_data[255:128])
  );

  cre_sram_256x128 u_bank2 (
    .clk   (clk),
    .ce    (enable[2]),
    .we    (write[2]),
    .addr  (slot[2]),
    .wdata (word[2]),
    .rdata (bank_data[383:256])
  );

  cre_sram_256x128 u_bank3 (
    .clk   (clk),
    .ce    (enable[3]),
    .we    (write[3]),
    .addr  (slot[3]),
    .wdata (word[3]),
    .rdata (bank_data[511:384])
  );

endmodule
