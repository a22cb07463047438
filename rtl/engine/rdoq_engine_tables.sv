module rdoq_engine_tables
  import rdoq_engine_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic                             rb_valid,
  input  logic                             rb_write,
  input  logic [10:0]                      rb_addr,
  input  logic [31:0]                      rb_wdata,
  output logic                             rb_ack,
  output logic [31:0]                      rb_rdata,

  input  logic                             apply,
  output logic [1:0][TABLE_ENTRIES-1:0][15:0] active,
  output logic [1:0]                       epoch,
  output logic                             pending
);

  function automatic logic [1:0][TABLE_ENTRIES-1:0][15:0] default_bank();
    logic [1:0][TABLE_ENTRIES-1:0][15:0] bank;
    for (int comp = 0; comp < 2; comp++)
      for (int entry = 0; entry < TABLE_ENTRIES; entry++)
        bank[comp][entry] = DEFAULT_TABLE[comp][entry];
    return bank;
  endfunction

  localparam logic [1:0][TABLE_ENTRIES-1:0][15:0] DEFAULT_BANK = default_bank();

  logic [1:0][TABLE_ENTRIES-1:0][15:0] shadow;

  // decode
  logic is_status, is_entry;
  logic entry_comp;
  logic [6:0] entry_index;

  assign is_status = rb_addr == 11'h000;
  assign entry_comp = rb_addr[7];
  assign entry_index = rb_addr[6:0];
  assign is_entry = rb_addr[10:8] == 3'b001 && entry_index < 7'(TABLE_ENTRIES);

  // access sequence
  typedef enum logic [1:0] {IDLE, WAIT, ACK} state_t;
  state_t state;
  logic [3:0] wait_count;
  logic read_entry;
  logic [31:0] read_value;
  logic start;
  logic [8:0] init_addr;
  logic init_busy;

  assign init_busy = !init_addr[8];
  assign start = state == IDLE && rb_valid && !init_busy;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      read_entry <= 1'b0;
      read_value <= '0;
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
    end

  assign rb_ack = state == ACK;

  // shadow bank, and its copy into the active bank
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      shadow <= DEFAULT_BANK;
      active <= DEFAULT_BANK;
      epoch <= '0;
      pending <= 1'b0;
    end else begin
      if (start && rb_write && is_entry)
        shadow[entry_comp][entry_index] <= rb_wdata[15:0];

      if (apply && pending) begin
        active <= shadow;
        epoch <= epoch + 2'd1;
      end

      if (start && rb_write && is_status && rb_wdata[0])
        pending <= 1'b1;
      else if (apply)
        pending <= 1'b0;
    end

  // readback copy of the shadow bank, loaded with the defaults after reset
  logic mirror_we;
  logic [7:0] mirror_waddr;
  logic [15:0] mirror_wdata, mirror_rdata;
  logic [15:0] default_entry;

  assign default_entry = init_addr[6:0] < 7'(TABLE_ENTRIES) ?
                         DEFAULT_BANK[init_addr[7]][init_addr[6:0]] : 16'd0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      init_addr <= '0;
    else if (init_busy)
      init_addr <= init_addr + 9'd1;

  always_comb begin
    mirror_we = init_busy || (start && rb_write && is_entry);
    mirror_waddr = init_busy ? init_addr[7:0] : rb_addr[7:0];
    mirror_wdata = init_busy ? default_entry : rb_wdata[15:0];
  end

  sram_1r1w #(
    .DEPTH(256),
    .WIDTH(16)
  ) mirror (
    .clk,
    .we(mirror_we),
    .waddr(mirror_waddr),
    .wdata(mirror_wdata),
    .re(start && !rb_write && is_entry),
    .raddr(rb_addr[7:0]),
    .rdata(mirror_rdata)
  );

  assign rb_rdata = read_entry ? {16'b0, mirror_rdata} : read_value;

endmodule
