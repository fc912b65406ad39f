module dcmp_apb_regs (
  input  logic         pclk,
  input  logic         rst_n,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,

  input  logic         queues_live,
  input  logic         core_held,

  output logic         desc_push,
  output logic [142:0] desc_data,
  input  logic         desc_full,
  input  logic [3:0]   desc_level,

  output logic         done_pop,
  input  logic [51:0]  done_data,
  input  logic         done_empty,
  input  logic [3:0]   done_level,

  input  logic [7:0]   busy,
  input  logic         mbist_active
);

  localparam logic [9:0] ADDR_ID        = 10'h000;
  localparam logic [9:0] ADDR_CTRL      = 10'h001;
  localparam logic [9:0] ADDR_STATUS    = 10'h002;
  localparam logic [9:0] ADDR_SRC_LO    = 10'h004;
  localparam logic [9:0] ADDR_SRC_HI    = 10'h005;
  localparam logic [9:0] ADDR_DST_LO    = 10'h006;
  localparam logic [9:0] ADDR_DST_HI    = 10'h007;
  localparam logic [9:0] ADDR_IN_LEN    = 10'h008;
  localparam logic [9:0] ADDR_OUT_LIMIT = 10'h009;
  localparam logic [9:0] ADDR_TAG       = 10'h00A;
  localparam logic [9:0] ADDR_PUSH      = 10'h00B;
  localparam logic [9:0] ADDR_POP       = 10'h00C;
  localparam logic [9:0] ADDR_POP_BYTES = 10'h00D;

  logic        irq_enable;
  logic [39:0] source;
  logic [39:0] destination;
  logic [31:0] in_length;
  logic [31:0] out_limit;
  logic [15:0] tag;
  logic [31:0] pop_bytes;

  logic        setup;
  logic        acted;
  logic [9:0]  word_address;
  logic        write_access;
  logic        read_access;
  logic        push_refused;
  logic        pop_refused;
  logic [31:0] status;
  logic [31:0] read_value;

  // An access acts once, at the end of its first cycle outside reset, and its answer is registered for the
  // access phase, so prdata and pslverr come from flops. An access that starts while the reset is still
  // being released waits in its access phase with pready low.
  assign setup = apb_psel & ~acted;
  assign word_address = apb_paddr[11:2];
  assign write_access = setup & apb_pwrite;
  assign read_access = setup & ~apb_pwrite;

  assign push_refused = ~queues_live | desc_full;
  assign pop_refused = ~queues_live | done_empty;

  assign desc_push = write_access & (word_address == ADDR_PUSH) & ~push_refused;
  // aligned fields only, with the alignment check done here
  assign desc_data = {(source[6:0] != 7'd0) | (destination[6:0] != 7'd0) | (in_length[3:0] != 4'd0),
                      tag,
                      out_limit,
                      in_length[31:4],
                      destination[39:7],
                      source[39:7]};
  assign done_pop = read_access & (word_address == ADDR_POP) & ~pop_refused;

  assign status = {14'd0,
                   core_held,
                   mbist_active,
                   busy,
                   queues_live ? done_level : 4'd0,
                   queues_live ? desc_level : 4'd0};

  always_comb begin
    read_value = '0;
    case (word_address)
      ADDR_ID:        read_value = 32'h4443_4D50;
      ADDR_CTRL:      read_value = {31'd0, irq_enable};
      ADDR_STATUS:    read_value = status;
      ADDR_SRC_LO:    read_value = source[31:0];
      ADDR_SRC_HI:    read_value = {24'd0, source[39:32]};
      ADDR_DST_LO:    read_value = destination[31:0];
      ADDR_DST_HI:    read_value = {24'd0, destination[39:32]};
      ADDR_IN_LEN:    read_value = in_length;
      ADDR_OUT_LIMIT: read_value = out_limit;
      ADDR_TAG:       read_value = {16'd0, tag};
      ADDR_POP:       read_value = pop_refused ? 32'd0 : {1'b1, 11'd0, done_data[19:16], done_data[15:0]};
      ADDR_POP_BYTES: read_value = pop_bytes;
      default:        read_value = '0;
    endcase
  end

  // registers
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      irq_enable <= 1'b0;
      source <= '0;
      destination <= '0;
      in_length <= '0;
      out_limit <= '0;
      tag <= '0;
    end else if (write_access) begin
      case (word_address)
        ADDR_CTRL:      irq_enable <= apb_pwdata[0];
        ADDR_SRC_LO:    source[31:0] <= apb_pwdata;
        ADDR_SRC_HI:    source[39:32] <= apb_pwdata[7:0];
        ADDR_DST_LO:    destination[31:0] <= apb_pwdata;
        ADDR_DST_HI:    destination[39:32] <= apb_pwdata[7:0];
        ADDR_IN_LEN:    in_length <= apb_pwdata;
        ADDR_OUT_LIMIT: out_limit <= apb_pwdata;
        ADDR_TAG:       tag <= apb_pwdata[15:0];
        default:        ;
      endcase
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      pop_bytes <= '0;
    end else if (done_pop) begin
      pop_bytes <= done_data[51:20];
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      acted <= 1'b0;
    end else if (apb_psel & apb_penable & acted) begin
      acted <= 1'b0;
    end else if (apb_psel) begin
      acted <= 1'b1;
    end
  end

  assign apb_pready = acted;

  // answer for the access cycle
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_prdata <= read_access ? read_value : 32'd0;
      apb_pslverr <= (write_access & (word_address == ADDR_PUSH) & push_refused)
                   | (read_access & (word_address == ADDR_POP) & pop_refused);
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_enable & queues_live & ~done_empty;
    end
  end

endmodule
