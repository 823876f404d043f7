`timescale 1ns/1ps

// Line memory behind the l2w_ and l2r_ ports, with the spill region rules
package ska_l2_pkg;

  localparam int REGION_LINES = 2048;
  localparam int CHUNK_LINES = 4;

  typedef struct {
    bit [CHUNK_LINES-1:0] written;
    bit [CHUNK_LINES-1:0] read;
  } chunk_t;

  typedef struct {
    longint due;
    logic [511:0] data;
  } return_t;

  class ska_l2_model;
    logic [511:0] memory[logic [33:0]];
    chunk_t chunks[logic [33:0]];
    logic [33:0] bases[$];
    return_t returns[$];
    longint last_due;

    // After a core reset every chunk must use this base, because the descriptors are gone.
    bit strict;
    logic [33:0] strict_base;
    bit strict_pending;
    logic [33:0] strict_pending_base;

    longint lines_written;
    longint lines_read;
    longint chunks_started;
    string failures[$];

    function new();
      last_due = 0;
      strict = 0;
      strict_base = '0;
      strict_pending = 0;
      strict_pending_base = '0;
      lines_written = 0;
      lines_read = 0;
      chunks_started = 0;
    endfunction

    function void fail(string message);
      failures.push_back(message);
    endfunction

    function void add_base(logic [33:0] base);
      foreach (bases[i]) begin
        if (bases[i] == base) begin
          return;
        end
      end
      bases.push_back(base);
    endfunction

    // Finds the region that holds a line; the bench keeps regions apart.
    function bit locate(logic [33:0] address, output logic [33:0] chunk, output int line,
                        output logic [33:0] base);
      foreach (bases[i]) begin
        if (address >= bases[i] && address - bases[i] < REGION_LINES) begin
          base = bases[i];
          chunk = bases[i] + ((address - bases[i]) / CHUNK_LINES) * CHUNK_LINES;
          line = int'((address - bases[i]) % CHUNK_LINES);
          return 1;
        end
      end
      base = '0;
      chunk = '0;
      line = -1;
      return 0;
    endfunction

    // Returns the line's place in its chunk, or -1 after a failure.
    function int write_line(logic [33:0] address, logic [511:0] data);
      logic [33:0] chunk;
      logic [33:0] base;
      int line;
      if (!locate(address, chunk, line, base)) begin
        fail($sformatf("l2w address %09h is outside every spill region", address));
        return -1;
      end
      if (strict && base != strict_base) begin
        fail($sformatf("l2w address %09h uses base %09h, not the programmed %09h", address, base,
                       strict_base));
        return -1;
      end
      if (line == 0) begin
        if (chunks.exists(chunk) && (chunks[chunk].written & ~chunks[chunk].read) != 0) begin
          fail($sformatf("chunk at %09h rewritten before every line was read (written %b, read %b)",
                         chunk, chunks[chunk].written, chunks[chunk].read));
          return -1;
        end
        chunks[chunk].written = 1;
        chunks[chunk].read = 0;
        chunks_started++;
      end else begin
        if (!chunks.exists(chunk) || chunks[chunk].read != 0 || chunks[chunk].written[line]
            || !chunks[chunk].written[line - 1]) begin
          fail($sformatf("line %0d of chunk %09h written out of order or after a read", line, chunk));
          return -1;
        end
        chunks[chunk].written[line] = 1;
      end
      memory[address] = data;
      lines_written++;
      return line;
    endfunction

    // Queues the return; data is taken now, so a later write cannot change it.
    function void read_request(logic [33:0] address, longint cycle, int latency);
      logic [33:0] chunk;
      logic [33:0] base;
      int line;
      return_t entry;
      if (!locate(address, chunk, line, base)) begin
        fail($sformatf("l2r address %09h is outside every spill region", address));
        return;
      end
      if (!chunks.exists(chunk) || !chunks[chunk].written[line] || chunks[chunk].read[line]) begin
        fail($sformatf("l2r read of line %0d of chunk %09h that is not written or already read",
                       line, chunk));
        return;
      end
      chunks[chunk].read[line] = 1;
      entry.data = memory[address];
      entry.due = cycle + latency;
      if (entry.due <= last_due) begin
        entry.due = last_due + 1;
      end
      last_due = entry.due;
      returns.push_back(entry);
      lines_read++;
    endfunction

    function bit pop_return(longint cycle, output logic [511:0] data);
      data = '0;
      if (returns.size() == 0 || returns[0].due > cycle) begin
        return 0;
      end
      data = returns.pop_front().data;
      return 1;
    endfunction

    function void core_reset();
      chunks.delete();
      returns.delete();
      last_due = 0;
      if (strict_pending) begin
        strict = 1;
        strict_base = strict_pending_base;
        strict_pending = 0;
      end
    endfunction

    function int unread_lines();
      int count;
      count = 0;
      foreach (chunks[chunk]) begin
        count += $countones(chunks[chunk].written & ~chunks[chunk].read);
      end
      return count;
    endfunction
  endclass

endpackage
