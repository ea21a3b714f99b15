// Configuration packets: eligible candidates, code-entry writes and the refused-write count.
module clenc_config
  import clenc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic write_valid,         // a configuration token is taken
  input  logic [13:0] address,
  input  logic [15:0] data,
  input  logic frame_end,           // a frame end is taken and carries the refused count
  input  logic [1:0] serving,
  output logic [3:0] eligible,
  output logic [7:0] refused,
  output logic entry_write,
  output logic [1:0] entry_candidate,
  output logic [7:0] entry_shape,
  output logic [15:0] entry_value
);

  // DECODE
  logic is_entry;
  logic is_commit;
  logic [3:0] length;
  logic refuse;

  assign is_entry = address[13:10] == ADDR_CODE_BASE[13:10];
  assign is_commit = address == ADDR_COMMIT;
  assign entry_candidate = address[9:8];
  assign entry_shape = address[7:0];
  assign entry_value = data[15:0];
  assign length = data[15:12];
  assign refuse = is_entry && (entry_candidate == serving || length == 4'd0 || length > 4'd12);
  assign entry_write = write_valid && is_entry && !refuse;

  // ELIGIBLE CANDIDATES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      eligible <= 4'b1111;
    else if (write_valid && is_commit)
      eligible <= eligible | data[3:0];
    else if (entry_write)
      eligible <= eligible & ~(4'b0001 << entry_candidate);
  end

  // REFUSED WRITES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      refused <= '0;
    else if (frame_end)
      refused <= '0;
    else if (write_valid && refuse && refused != 8'hFF)
      refused <= refused + 8'd1;
  end

endmodule
