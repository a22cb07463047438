module rdoq_engine_tables
  import rdoq_engine_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic                                rb_valid,
  input  logic                                rb_write,
  input  logic [10:0]                         rb_addr,
  input  logic [31:0]                         rb_wdata,
  output logic                                rb_ack,
  output logic [31:0]                         rb_rdata,

  input  logic                                copy_start,
  output logic                                busy,
  output logic [1:0][TABLE_ENTRIES-1:0][15:0] active,
  output rate_write_t                         rate_write,
  output logic [1:0]                          epoch,
  output logic                                pending
);

  function automatic logic [1:0][TABLE_ENTRIES-1:0][15:0] default_bank();
    logic [1:0][TABLE_ENTRIES-1:0][15:0] bank;
    for (int comp = 0; comp < 2; comp++)
      for (int entry = 0; entry < TABLE_ENTRIES; entry++)
        bank[comp][entry] = DEFAULT_TABLE[comp][entry];
    return bank;
  endfunction

  localparam logic [1:0][TABLE_ENTRIES-1:0][15:0] DEFAULT_BANK = default_bank();

  // sequencer: defaults into the shadow ram after reset, then copies of the
  // shadow ram into the active bank and the lanes' rate files
  typedef enum logic [1:0] {INIT, COPY, READY} sequence_t;

  sequence_t phase;
  logic [8:0] count;
  logic copy_read, copy_data;
  logic [7:0] copy_addr, data_addr;
  logic [15:0] default_entry;

  // each component is copied sign first, so that the rates R(l) written to
  // the lanes can add sig[1] and sign to the level entries that follow
  logic copy_comp;
  logic [6:0] copy_step, copy_entry;

  assign busy = phase != READY;
  assign copy_read = phase == COPY && count < 9'd180;
  assign copy_comp = count >= 9'd90;
  assign copy_step = copy_comp ? 7'(count - 9'd90) : 7'(count);
  assign copy_entry = copy_step == 7'd0 ? 7'(ENTRY_SIGN) :
                      copy_step <= 7'(ENTRY_ESCAPE + 15) ? copy_step - 7'd1 : copy_step;
  assign copy_addr = {copy_comp, copy_entry};
  assign default_entry = count[6:0] < 7'(TABLE_ENTRIES) ?
                         DEFAULT_BANK[count[7]][count[6:0]] : 16'd0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      phase <= INIT;
      count <= '0;
      copy_data <= 1'b0;
      epoch <= '0;
    end else begin
      copy_data <= copy_read;
      case (phase)
        INIT: begin
          count <= count + 9'd1;
          if (count == 9'd255) begin
            phase <= COPY;
            count <= '0;
          end
        end
        COPY: begin
          count <= count + 9'd1;
          if (count == 9'd180)
            phase <= READY;
        end
        default:
          if (copy_start) begin
            phase <= COPY;
            count <= '0;
            epoch <= epoch + 2'd1;
          end
      endcase
    end

  // register access
  typedef enum logic [1:0] {IDLE, WAIT, ACK} state_t;
  state_t state;
  logic [3:0] wait_count;
  logic read_entry;
  logic [31:0] read_value;
  logic start;
  logic is_status, is_entry;

  assign is_status = rb_addr == 11'h000;
  assign is_entry = rb_addr[10:8] == 3'b001 && rb_addr[6:0] < 7'(TABLE_ENTRIES);
  assign start = state == IDLE && rb_valid && !(busy && is_entry);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      read_entry <= 1'b0;
      read_value <= '0;
      pending <= 1'b0;
    end else begin
      case (state)
        IDLE:
          if (start) begin
            read_entry <= !rb_write && is_entry;
            read_value <= {23'b0, pending, 6'b0, epoch};
            if (is_status || is_entry) begin
              state <= ACK;
            end else begin
              state <= WAIT;
              wait_count <= 4'd14;
              read_value <= rdoq_pkg::UNMAPPED_DATA;
            end
          end
        WAIT: begin
          wait_count <= wait_count - 4'd1;
          if (wait_count == '0)
            state <= ACK;
        end
        default:
          state <= IDLE;
      endcase

      if (start && rb_write && is_status && rb_wdata[0])
        pending <= 1'b1;
      else if (copy_start)
        pending <= 1'b0;
    end

  assign rb_ack = state == ACK;

  // shadow bank
  logic shadow_we, shadow_re;
  logic [7:0] shadow_waddr, shadow_raddr;
  logic [15:0] shadow_wdata, shadow_rdata;

  always_comb begin
    shadow_we = phase == INIT || (start && rb_write && is_entry);
    shadow_waddr = phase == INIT ? count[7:0] : rb_addr[7:0];
    shadow_wdata = phase == INIT ? default_entry : rb_wdata[15:0];
    shadow_re = copy_read || (start && !rb_write && is_entry);
    shadow_raddr = copy_read ? copy_addr : rb_addr[7:0];
  end

  sram_1r1w #(
    .DEPTH(256),
    .WIDTH(16)
  ) shadow (
    .clk,
    .we(shadow_we),
    .waddr(shadow_waddr),
    .wdata(shadow_wdata),
    .re(shadow_re),
    .raddr(shadow_raddr),
    .rdata(shadow_rdata)
  );

  assign rb_rdata = read_entry ? {16'b0, shadow_rdata} : read_value;

  // active bank and rate files, one entry a cycle
  logic data_comp;
  logic [6:0] data_entry;

  always_ff @(posedge clk)
    data_addr <= copy_addr;

  assign data_comp = data_addr[7];
  assign data_entry = data_addr[6:0];

  always_ff @(posedge clk)
    if (copy_data)
      active[data_comp][data_entry] <= shadow_rdata;

  // R(l) of both lookups in the lane table rams: sig[0] for l = 0,
  // sig[1] + sign + level[l - 1] up to 8, and the value at 8 plus
  // escape[octave] above it
  logic [15:0] sign_entry;
  logic [16:0] rate_base;
  logic [17:0] rate_top;
  logic is_level, is_escape;

  assign is_level = data_entry >= 7'(ENTRY_LEVEL) && data_entry < 7'(ENTRY_ESCAPE);
  assign is_escape = data_entry >= 7'(ENTRY_ESCAPE) && data_entry < 7'(ENTRY_SIGN);

  always_ff @(posedge clk)
    if (copy_data) begin
      if (data_entry == 7'(ENTRY_SIGN))
        sign_entry <= shadow_rdata;
      if (data_entry == 7'(ENTRY_SIG + 1))
        rate_base <= 17'(sign_entry) + 17'(shadow_rdata);
      if (data_entry == 7'(ENTRY_ESCAPE - 1))
        rate_top <= 18'(rate_base) + 18'(shadow_rdata);
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rate_write <= '0;
    end else begin
      rate_write.last_we <= copy_data && data_entry >= 7'(ENTRY_LAST4);
      rate_write.last_lane <= 2'(data_entry - 7'(ENTRY_LAST4));
      rate_write.addr <= {data_comp, 4'((data_entry - 7'(ENTRY_LAST4)) >> 2)};
      rate_write.data <= shadow_rdata;

      // the sign entry writes a zero to word 15, which no level reads, so
      // that every word of the table rams is defined
      rate_write.rate_we <= copy_data && (is_level || is_escape || data_entry == 7'(ENTRY_SIG) ||
                                          data_entry == 7'(ENTRY_SIGN));
      if (is_escape)
        rate_write.rate_addr <= {data_comp, 1'b1, 4'(data_entry - 7'(ENTRY_ESCAPE))};
      else if (is_level)
        rate_write.rate_addr <= {data_comp, 1'b0, 4'(data_entry - 7'(ENTRY_LEVEL) + 7'd1)};
      else if (data_entry == 7'(ENTRY_SIGN))
        rate_write.rate_addr <= {data_comp, 5'd15};
      else
        rate_write.rate_addr <= {data_comp, 5'd0};
      if (is_escape)
        rate_write.rate_data <= rate_top + 18'(shadow_rdata);
      else if (is_level)
        rate_write.rate_data <= 18'(rate_base) + 18'(shadow_rdata);
      else if (data_entry == 7'(ENTRY_SIGN))
        rate_write.rate_data <= 18'd0;
      else
        rate_write.rate_data <= 18'(shadow_rdata);
    end

endmodule
