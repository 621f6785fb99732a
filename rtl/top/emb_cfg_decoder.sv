// Configuration decoder: one packet at a time from the lanes, slice and top registers.
module emb_cfg_decoder
  import emb_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // LANES
  input  logic [SLICES-1:0]              offer,
  output logic [SLICES-1:0]              taken,
  input  logic [SLICES-1:0]              taken_write,     // the taken packet, a cycle after taken
  input  logic [SLICES*TAG_BITS-1:0]     taken_addr,
  input  logic [SLICES*32-1:0]           taken_wdata,
  output logic [SLICES-1:0]              status_valid,
  output logic [31:0]                    status_data,

  // SLICE REGISTER BUS
  output logic [SLICES-1:0]              cfg_valid,
  output logic                           cfg_write,
  output logic [7:0]                     cfg_addr,
  output logic [31:0]                    cfg_wdata,
  input  logic [SLICES*32-1:0]           cfg_rdata,

  // TOP REGISTER SOURCES
  input  logic                           link_up,
  input  logic [SLICES-1:0]              slices_swept
);

  typedef enum logic [3:0] {
    IDLE,
    LOAD,
    GATHER,
    ISSUE,
    WAIT_FIRST,
    WAIT_SECOND,
    CAPTURE,
    ANSWER,
    SETTLE
  } state_t;

  state_t              state;
  logic [SLICES-1:0]   priority_mask;
  logic [SLICES-1:0]   pick;
  logic [2:0]          lane;
  logic                command_write;
  logic [TAG_BITS-1:0] command_addr;
  logic [31:0]         command_wdata;

  // LANE ARBITRATION
  // The offers cross from the west channel to the island, so they are
  // registered here and the pick works on the offers of the previous cycle.
  // An offer is withdrawn only by its own pick, a write when it is taken and
  // a read when it is answered, so a stale offer is never wrong, given the
  // SETTLE cycle after each answer.
  logic [SLICES-1:0] offer_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_q <= '0;
    end else begin
      offer_q <= offer;
    end
  end

  always_comb begin
    logic [SLICES-1:0] masked;
    logic              found;
    masked = offer_q & priority_mask;
    pick = '0;
    found = 1'b0;
    for (int i = 0; i < SLICES; i++) begin
      if (masked[i] && !found) begin
        pick[i] = 1'b1;
        found = 1'b1;
      end
    end
    for (int i = 0; i < SLICES; i++) begin
      if (offer_q[i] && !found) begin
        pick[i] = 1'b1;
        found = 1'b1;
      end
    end
  end

  // GATHER
  // The taken lane registers its packet in LOAD and every other lane sends
  // zeros, so an OR over the lanes gives the packet without a lane select.
  logic [TAG_BITS-1:0] gathered_addr;
  logic [31:0]         gathered_wdata;

  always_comb begin
    gathered_addr = '0;
    gathered_wdata = '0;
    for (int i = 0; i < SLICES; i++) begin
      gathered_addr = gathered_addr | taken_addr[i*TAG_BITS +: TAG_BITS];
      gathered_wdata = gathered_wdata | taken_wdata[i*32 +: 32];
    end
  end

  // DECODE
  logic [3:0]  target;
  logic        mapped;
  logic        to_slice;
  logic [31:0] top_value;

  assign target = command_addr[15:12];
  assign mapped = (command_addr[11:8] == 4'd0);
  assign to_slice = mapped && !target[3];

  // The three links rise and fall together, so link_up gives LINK bits 2:0.
  always_comb begin
    top_value = 32'd0;
    if (mapped && (target == TARGET_TOP)) begin
      case (command_addr[7:0])
        REG_UNIT_ID: top_value = UNIT_ID;
        REG_LINK:    top_value = {16'd0, slices_swept, 5'd0, link_up, link_up, link_up};
        default:     top_value = 32'd0;
      endcase
    end
  end

  // SEQUENCE
  // The decoder goes back to IDLE only once an answer has entered its lane's
  // status queue and the lane's offer has been registered after that, so the
  // next pick never takes the same read twice.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      priority_mask <= '1;
      taken <= '0;
      cfg_valid <= '0;
      status_valid <= '0;
    end else begin
      taken <= '0;
      cfg_valid <= '0;
      status_valid <= '0;
      case (state)
        IDLE: begin
          if (|offer_q) begin
            taken <= pick;
            for (int i = 0; i < SLICES; i++) begin
              priority_mask[i] <= |(pick & SLICES'((1 << i) - 1));
            end
            state <= LOAD;
          end
        end
        LOAD: begin
          state <= GATHER;
        end
        GATHER: begin
          state <= ISSUE;
        end
        ISSUE: begin
          if (to_slice) begin
            cfg_valid[target[2:0]] <= 1'b1;
            state <= command_write ? IDLE : WAIT_FIRST;
          end else if (command_write) begin
            state <= IDLE;
          end else begin
            status_valid[lane] <= 1'b1;
            state <= ANSWER;
          end
        end
        WAIT_FIRST: begin
          state <= WAIT_SECOND;
        end
        WAIT_SECOND: begin
          state <= CAPTURE;
        end
        CAPTURE: begin
          status_valid[lane] <= 1'b1;
          state <= ANSWER;
        end
        ANSWER: begin
          state <= SETTLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // COMMAND AND ANSWER REGISTERS
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      for (int i = 0; i < SLICES; i++) begin
        if (pick[i]) begin
          lane <= 3'(i);
        end
      end
    end
    if (state == GATHER) begin
      command_write <= |taken_write;
      command_addr <= gathered_addr;
      command_wdata <= gathered_wdata;
    end
    if (state == ISSUE) begin
      cfg_write <= command_write;
      cfg_addr <= command_addr[7:0];
      cfg_wdata <= command_wdata;
      status_data <= top_value;
    end
    if (state == CAPTURE) begin
      status_data <= cfg_rdata[target[2:0]*32 +: 32];
    end
  end

endmodule
