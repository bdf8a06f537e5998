// Four-entry ingress queue for remapped interrupt messages.
module isu_ingress
  import isu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   port_rst_n,
  input  logic                   ing_valid,
  input  logic [63:0]            ing_data,
  output logic                   ing_ready,
  output logic                   out_valid,
  output logic [LINE_ADDR_W-1:0] out_addr,
  output logic [VECTOR_W-1:0]    out_vector,
  input  logic                   out_ready,
  output logic                   reserved_error
);

  localparam int DEPTH = 4;

  logic [LINE_ADDR_W-1:0] entry_addr [DEPTH];
  logic [VECTOR_W-1:0]    entry_vector [DEPTH];
  logic [1:0]             head;
  logic [1:0]             head_next;
  logic [LINE_ADDR_W-1:0] head_addr;
  logic [VECTOR_W-1:0]    head_vector;
  logic [1:0]             tail;
  logic [2:0]             count;
  logic [2:0]             count_next;
  logic                   ready_q;
  logic                   take;
  logic                   reserved;
  logic                   push;
  logic                   pop;

  // HANDSHAKE
  assign ing_ready = ready_q & port_rst_n;
  assign take = ing_valid & ready_q;
  assign reserved = |ing_data[63:ING_RSVD_LSB];
  assign push = take & ~reserved;
  assign pop = out_valid & out_ready;

  // STORAGE
  // The tail entry is free whenever ready_q is high, so it is written on every
  // offered message; only push moves the tail, which drops a reserved message.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (take && tail == 2'(i)) begin
        entry_addr[i] <= ing_data[ING_ADDR_LSB +: LINE_ADDR_W];
        entry_vector[i] <= ing_data[ING_VECTOR_LSB +: VECTOR_W];
      end
    end
  end

  // POINTERS AND COUNT
  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 3'd1;
    end else if (pop && !push) begin
      count_next = count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 2'd0;
      tail <= 2'd0;
      count <= 3'd0;
      ready_q <= 1'b0;
      reserved_error <= 1'b0;
    end else begin
      if (push) begin
        tail <= tail + 2'd1;
      end
      if (pop) begin
        head <= head + 2'd1;
      end
      count <= count_next;
      ready_q <= count_next != 3'(DEPTH);
      reserved_error <= take & reserved;
    end
  end

  // HEAD REGISTER
  // A copy of the head entry drives the coalescing and fetch table CAMs, so
  // that their compares do not wait for the queue's read mux. A message
  // written into an empty queue is bypassed into it.
  // Both candidates are read before pop is known, since pop comes late from
  // the coalescing buffer's CAM.
  logic [LINE_ADDR_W-1:0] stay_addr;
  logic [VECTOR_W-1:0]    stay_vector;
  logic [LINE_ADDR_W-1:0] next_addr;
  logic [VECTOR_W-1:0]    next_vector;

  assign head_next = head + 2'd1;

  always_comb begin
    stay_addr = entry_addr[head];
    stay_vector = entry_vector[head];
    if (take && tail == head) begin
      stay_addr = ing_data[ING_ADDR_LSB +: LINE_ADDR_W];
      stay_vector = ing_data[ING_VECTOR_LSB +: VECTOR_W];
    end
    next_addr = entry_addr[head_next];
    next_vector = entry_vector[head_next];
    if (take && tail == head_next) begin
      next_addr = ing_data[ING_ADDR_LSB +: LINE_ADDR_W];
      next_vector = ing_data[ING_VECTOR_LSB +: VECTOR_W];
    end
  end

  always_ff @(posedge clk) begin
    head_addr <= pop ? next_addr : stay_addr;
    head_vector <= pop ? next_vector : stay_vector;
  end

  // OUTPUT
  assign out_valid = count != 3'd0;
  assign out_addr = head_addr;
  assign out_vector = head_vector;

endmodule
