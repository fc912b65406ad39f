module dcmp_mbist #(
  parameter int MEMORIES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   request,
  input  logic                   idle,
  output logic                   busy,
  output logic                   bist_en,
  output logic                   bist_we,
  output logic [7:0]             bist_addr,
  output logic [63:0]            bist_wdata,
  input  logic [64*MEMORIES-1:0] bist_rdata,
  output logic                   ack,
  output logic                   fail
);

  // March C-: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0
  typedef enum logic [2:0] {
    READY,
    MARCH,
    FINISH,
    DONE
  } phase_t;

  phase_t     phase;
  logic [2:0] element;
  logic [7:0] address;
  logic       write_half;
  logic       check;
  logic       expect_one;
  logic       mismatch;

  logic       element_reads;
  logic       element_writes;
  logic       read_one;
  logic       write_one;
  logic       descending;
  logic       last_address;
  logic       operation_write;

  always_comb begin
    element_reads = element != 3'd0;
    element_writes = element != 3'd5;
    read_one = element == 3'd2 || element == 3'd4;
    write_one = element == 3'd1 || element == 3'd3;
    descending = element == 3'd3 || element == 3'd4;
    last_address = descending ? address == 8'd0 : address == 8'd255;
    operation_write = element_writes && (!element_reads || write_half);
  end

  assign busy = phase != READY;
  assign bist_en = phase == MARCH || phase == FINISH;
  assign bist_we = phase == MARCH && operation_write;
  assign bist_addr = address;
  assign bist_wdata = write_one ? '1 : '0;

  always_comb begin
    mismatch = 1'b0;
    for (int bit_index = 0; bit_index < 64 * MEMORIES; bit_index++) begin
      if (bist_rdata[bit_index] != expect_one) begin
        mismatch = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= READY;
      element <= 3'd0;
      address <= 8'd0;
      write_half <= 1'b0;
      check <= 1'b0;
      expect_one <= 1'b0;
      ack <= 1'b0;
      fail <= 1'b0;
    end else begin
      check <= phase == MARCH && !operation_write;
      expect_one <= read_one;
      if (check && mismatch) begin
        fail <= 1'b1;
      end

      case (phase)
        READY: begin
          if (request && idle) begin
            phase <= MARCH;
            element <= 3'd0;
            address <= 8'd0;
            write_half <= 1'b0;
            fail <= 1'b0;
          end
        end

        // a request withdrawn midway stops the test
        MARCH: begin
          if (!request) begin
            phase <= READY;
            fail <= 1'b0;
          end else if (element_reads && element_writes && !write_half) begin
            write_half <= 1'b1;
          end else begin
            write_half <= 1'b0;
            if (last_address) begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
              if (element == 3'd5) begin
                phase <= FINISH;
              end
            end else begin
              address <= descending ? address - 8'd1 : address + 8'd1;
            end
          end
        end

        // the last read is compared in this cycle
        FINISH: begin
          phase <= request ? DONE : READY;
        end

        DONE: begin
          ack <= 1'b1;
          if (!request) begin
            phase <= READY;
            ack <= 1'b0;
            fail <= 1'b0;
          end
        end

        default: begin
          phase <= READY;
        end
      endcase
    end
  end

endmodule
