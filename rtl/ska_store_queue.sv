// Write queue of one bin store bank, with read forwarding
module ska_store_queue
  import ska_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            test_en,

  // writes of the quad in the write stage
  input  logic [3:0]                      write_hit,
  input  logic [4*BANK_ADDRESS_BITS-1:0]  write_address,
  input  logic [4*PAYLOAD_BITS-1:0]       write_payload,
  input  logic                            write_accept,
  output logic [2:0]                      free_count,

  // bank port
  input  logic                            read_request,
  input  logic [BANK_ADDRESS_BITS-1:0]    read_address,
  output logic                            ram_enable,
  output logic                            ram_write,
  output logic [BANK_ADDRESS_BITS-1:0]    ram_address,
  output logic [PAYLOAD_BITS-1:0]         ram_write_data,
  input  logic [PAYLOAD_BITS-1:0]         ram_read_data,

  // the cycle after a read
  output logic [PAYLOAD_BITS-1:0]         read_data
);

  localparam int ADDRESS_BITS = BANK_ADDRESS_BITS;

  logic [QUEUE_DEPTH-1:0]                valid;
  logic [QUEUE_DEPTH*ADDRESS_BITS-1:0]   entry_address;
  logic [QUEUE_DEPTH*PAYLOAD_BITS-1:0]   entry_payload;
  logic [QUEUE_DEPTH*QUEUE_DEPTH-1:0]    older;

  logic [2*QUEUE_DEPTH-1:0]              free_rank;
  logic [7:0]                            write_rank;
  logic [2:0]                            write_count;
  logic [4*QUEUE_DEPTH-1:0]              select;
  logic [QUEUE_DEPTH-1:0]                load;
  logic [QUEUE_DEPTH*ADDRESS_BITS-1:0]   load_address;
  logic [QUEUE_DEPTH*PAYLOAD_BITS-1:0]   load_payload;
  logic [QUEUE_DEPTH-1:0]                entry_clock;

  logic [QUEUE_DEPTH-1:0]                match;
  logic [QUEUE_DEPTH-1:0]                youngest;
  logic [QUEUE_DEPTH-1:0]                oldest;
  logic                                  drain;
  logic [QUEUE_DEPTH-1:0]                remove;

  logic                                  take_ram;
  logic [QUEUE_DEPTH-1:0]                take_entry;

  // free entries in index order
  always_comb begin
    free_count = '0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      free_rank[2*e +: 2] = free_count[1:0];
      free_count = free_count + {2'b00, !valid[e]};
    end
  end

  // ranks of the quad's writes to this bank
  always_comb begin
    write_count = '0;
    for (int i = 0; i < 4; i++) begin
      write_rank[2*i +: 2] = write_count[1:0];
      write_count = write_count + {2'b00, write_hit[i]};
    end
  end

  // the write of rank r goes to the free entry of rank r
  always_comb begin
    load_address = '0;
    load_payload = '0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      for (int i = 0; i < 4; i++) begin
        select[4*e+i] = write_hit[i] && !valid[e] && (write_rank[2*i +: 2] == free_rank[2*e +: 2]);
        load_address[ADDRESS_BITS*e +: ADDRESS_BITS] = load_address[ADDRESS_BITS*e +: ADDRESS_BITS] | (write_address[ADDRESS_BITS*i +: ADDRESS_BITS] & {ADDRESS_BITS{select[4*e+i]}});
        load_payload[PAYLOAD_BITS*e +: PAYLOAD_BITS] = load_payload[PAYLOAD_BITS*e +: PAYLOAD_BITS] | (write_payload[PAYLOAD_BITS*i +: PAYLOAD_BITS] & {PAYLOAD_BITS{select[4*e+i]}});
      end
      load[e] = write_accept && (|select[4*e +: 4]);
    end
  end

  // forwarding and drain
  // older[QUEUE_DEPTH*e+f] is kept for e < f only. Entries loaded in one
  // cycle are in write order by index, so loading f makes every other entry
  // older than f.
  function automatic logic is_older(input logic [QUEUE_DEPTH*QUEUE_DEPTH-1:0] order, input int first, input int second);
    if (first < second) begin
      return order[QUEUE_DEPTH*first+second];
    end
    return !order[QUEUE_DEPTH*second+first];
  endfunction

  always_comb begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      match[e] = read_request && valid[e] && (entry_address[ADDRESS_BITS*e +: ADDRESS_BITS] == read_address);
    end
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      youngest[e] = match[e];
      oldest[e] = valid[e];
      for (int f = 0; f < QUEUE_DEPTH; f++) begin
        if (f != e) begin
          if (match[f] && is_older(older, e, f)) begin
            youngest[e] = 1'b0;
          end
          if (valid[f] && is_older(older, f, e)) begin
            oldest[e] = 1'b0;
          end
        end
      end
    end
    drain = !read_request && (|valid);
    remove = youngest | (oldest & {QUEUE_DEPTH{drain}});
  end

  // bank port, read first
  always_comb begin
    ram_enable = read_request || (|valid);
    ram_write = drain;
    ram_address = read_request ? read_address : '0;
    ram_write_data = '0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (!read_request) begin
        ram_address = ram_address | (entry_address[ADDRESS_BITS*e +: ADDRESS_BITS] & {ADDRESS_BITS{oldest[e]}});
      end
      ram_write_data = ram_write_data | (entry_payload[PAYLOAD_BITS*e +: PAYLOAD_BITS] & {PAYLOAD_BITS{oldest[e]}});
    end
  end

  // entry state
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      older <= '0;
    end else begin
      valid <= (valid & ~remove) | load;
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        for (int f = 0; f < QUEUE_DEPTH; f++) begin
          if (e < f && load[f]) begin
            older[QUEUE_DEPTH*e+f] <= 1'b1;
          end else if (e < f && load[e]) begin
            older[QUEUE_DEPTH*e+f] <= 1'b0;
          end
        end
      end
    end
  end

  // entry data
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic [ADDRESS_BITS-1:0] stored_address;
    logic [PAYLOAD_BITS-1:0]      stored_payload;

    ska_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[e]),
      .test_enable (test_en),
      .gated_clk   (entry_clock[e])
    );

    always_ff @(posedge entry_clock[e]) begin
      stored_address <= load_address[ADDRESS_BITS*e +: ADDRESS_BITS];
      stored_payload <= load_payload[PAYLOAD_BITS*e +: PAYLOAD_BITS];
    end

    assign entry_address[ADDRESS_BITS*e +: ADDRESS_BITS] = stored_address;
    assign entry_payload[PAYLOAD_BITS*e +: PAYLOAD_BITS] = stored_payload;
  end

  // read source for the next cycle
  // A forwarded entry is freed at this edge but can only be loaded again at
  // the next one, so its data is still in place while the crossbar uses it.
  always_ff @(posedge clk) begin
    if (rst) begin
      take_ram <= 1'b0;
      take_entry <= '0;
    end else begin
      take_ram <= read_request && !(|match);
      take_entry <= youngest;
    end
  end

  always_comb begin
    read_data = ram_read_data & {PAYLOAD_BITS{take_ram}};
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      read_data = read_data | (entry_payload[PAYLOAD_BITS*e +: PAYLOAD_BITS] & {PAYLOAD_BITS{take_entry[e]}});
    end
  end

endmodule
