// Register ring node. Every ring byte leaves one ring_clk cycle after it arrives. A three-byte
// frame for RING_NODE writes its third byte into a staging register, or for a read has that byte
// replaced by the addressed register's value. A write to COMMIT copies the staging registers into
// the committed set, and a read of COUNT0 takes a snapshot of the result for the count registers.

module jsf_ring
  import jsf_pkg::*;
#(
  parameter logic [3:0] RING_NODE = 4'h2
) (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       ring_in_valid,
  input  logic       ring_in_sof,
  input  logic [7:0] ring_in_data,
  output logic       ring_out_valid,
  output logic       ring_out_sof,
  output logic [7:0] ring_out_data,
  output settings_t  committed,
  input  result_t    result
);

  localparam logic [7:0] ADDRESS_CONTROL        = 8'h00;
  localparam logic [7:0] ADDRESS_EDGE_THRESHOLD = 8'h01;
  localparam logic [7:0] ADDRESS_RUN_MIN        = 8'h02;
  localparam logic [7:0] ADDRESS_WIDTH_LO       = 8'h04;
  localparam logic [7:0] ADDRESS_WIDTH_HI       = 8'h05;
  localparam logic [7:0] ADDRESS_HEIGHT_LO      = 8'h06;
  localparam logic [7:0] ADDRESS_HEIGHT_HI      = 8'h07;
  localparam logic [7:0] ADDRESS_COUNT0         = 8'h08;
  localparam logic [7:0] ADDRESS_COUNT1         = 8'h09;
  localparam logic [7:0] ADDRESS_COUNT2         = 8'h0A;
  localparam logic [7:0] ADDRESS_STATUS         = 8'h0B;
  localparam logic [7:0] ADDRESS_COMMIT         = 8'h0F;

  typedef enum logic [1:0] {
    WAIT_HEADER,
    WAIT_ADDRESS,
    WAIT_DATA
  } frame_state_t;

  frame_state_t frame_state;
  logic         frame_read;
  logic [7:0]   frame_address;
  logic         header_ours;
  logic         data_byte;
  logic         write_strobe;
  logic         read_strobe;
  logic [7:0]   read_value;
  settings_t    staging;
  result_t      snapshot;

  // Frame position
  assign header_ours = ring_in_data[6:4] == 3'b000 && ring_in_data[3:0] == RING_NODE;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame_state <= WAIT_HEADER;
    end else if (ring_in_valid) begin
      if (ring_in_sof) begin
        frame_state <= header_ours ? WAIT_ADDRESS : WAIT_HEADER;
      end else if (frame_state == WAIT_ADDRESS) begin
        frame_state <= WAIT_DATA;
      end else begin
        frame_state <= WAIT_HEADER;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid && ring_in_sof) begin
      frame_read <= ring_in_data[7];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid && !ring_in_sof && frame_state == WAIT_ADDRESS) begin
      frame_address <= ring_in_data;
    end
  end

  assign data_byte    = ring_in_valid && !ring_in_sof && frame_state == WAIT_DATA;
  assign write_strobe = data_byte && !frame_read;
  assign read_strobe  = data_byte && frame_read;

  // Staging registers
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      staging <= SETTINGS_RESET;
    end else if (write_strobe) begin
      case (frame_address)
        ADDRESS_CONTROL:        staging.enable              <= ring_in_data[0];
        ADDRESS_EDGE_THRESHOLD: staging.edge_threshold      <= ring_in_data;
        ADDRESS_RUN_MIN:        staging.run_min             <= ring_in_data[5:0];
        ADDRESS_WIDTH_LO:       staging.frame_width[7:0]    <= ring_in_data;
        ADDRESS_WIDTH_HI:       staging.frame_width[10:8]   <= ring_in_data[2:0];
        ADDRESS_HEIGHT_LO:      staging.frame_height[7:0]   <= ring_in_data;
        ADDRESS_HEIGHT_HI:      staging.frame_height[10:8]  <= ring_in_data[2:0];
        default:                ;
      endcase
    end
  end

  // Committed set
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      committed <= SETTINGS_RESET;
    end else if (write_strobe && frame_address == ADDRESS_COMMIT) begin
      committed <= staging;
    end
  end

  // Count snapshot
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      snapshot <= '0;
    end else if (read_strobe && frame_address == ADDRESS_COUNT0) begin
      snapshot <= result;
    end
  end

  // Read data
  always_comb begin
    case (frame_address)
      ADDRESS_CONTROL:        read_value = {7'b0, staging.enable};
      ADDRESS_EDGE_THRESHOLD: read_value = staging.edge_threshold;
      ADDRESS_RUN_MIN:        read_value = {2'b0, staging.run_min};
      ADDRESS_WIDTH_LO:       read_value = staging.frame_width[7:0];
      ADDRESS_WIDTH_HI:       read_value = {5'b0, staging.frame_width[10:8]};
      ADDRESS_HEIGHT_LO:      read_value = staging.frame_height[7:0];
      ADDRESS_HEIGHT_HI:      read_value = {5'b0, staging.frame_height[10:8]};
      ADDRESS_COUNT0:         read_value = result.count[7:0];
      ADDRESS_COUNT1:         read_value = snapshot.count[15:8];
      ADDRESS_COUNT2:         read_value = {2'b0, snapshot.count[21:16]};
      ADDRESS_STATUS:         read_value = {7'b0, snapshot.framing_error};
      default:                read_value = 8'h00;
    endcase
  end

  // Forwarding
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_sof   <= 1'b0;
      ring_out_data  <= 8'h00;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_sof   <= ring_in_sof;
      ring_out_data  <= read_strobe ? read_value : ring_in_data;
    end
  end

endmodule
