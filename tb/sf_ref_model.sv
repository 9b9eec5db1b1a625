// ============================================================================
// sf_ref_model.sv
// Reference model of the filter and its counters
// ============================================================================

package sf_ref_model;

  import sf_pkg::*;

  typedef bit [REQ_BITS-1:0]    request_t;
  typedef bit [ADDR_BITS-1:0]   address_t;
  typedef bit [CORES-1:0]       probe_t;
  typedef bit [OCC_BITS-1:0]    occupancy_t;
  typedef bit [BUCKET_BITS-1:0] bucket_t;

  // Request fields
  function automatic address_t request_address(request_t request);
    return request[REQ_ADDR_LSB +: ADDR_BITS];
  endfunction

  function automatic int request_core(request_t request);
    return int'(request[REQ_CORE_LSB +: CORE_BITS]);
  endfunction

  function automatic bit [1:0] request_op(request_t request);
    return request[REQ_OP_LSB +: 2];
  endfunction

  function automatic occupancy_t request_occupancy(request_t request);
    return request[REQ_OCC_LSB +: OCC_BITS];
  endfunction

  function automatic int request_tag(request_t request);
    return int'(request[REQ_TAG_LSB +: TAG_BITS]);
  endfunction

  function automatic int address_slice(address_t address);
    return int'(address[2:0]);
  endfunction

  function automatic int address_set(address_t address);
    return int'(address[8:3]);
  endfunction

  function automatic address_t make_address(int slice, int set, bit [HASH_IN-1:0] hashed);
    return {hashed, 6'(set), 3'(slice)};
  endfunction

  function automatic request_t make_request(address_t address, int core, bit [1:0] op,
                                            occupancy_t occupancy, int tag);
    return {address, 4'(core), op, occupancy, 12'(tag)};
  endfunction

  // Bucket index of hash h, one matrix row per index bit
  function automatic bucket_t bucket_index(int h, address_t address);
    bucket_t index;
    for (int r = 0; r < BUCKET_BITS; r++) begin
      index[r] = ^(HASH_MATRIX[h][r] & address[ADDR_BITS-1:9]);
    end
    return index;
  endfunction

  // Bucket bits of a list of lines, as an eviction's occupancy vector
  function automatic occupancy_t occupancy_of(address_t lines [$]);
    occupancy_t result = '0;
    foreach (lines[i]) begin
      for (int h = 0; h < HASHES; h++) begin
        result[BUCKETS*h + bucket_index(h, lines[i])] = 1'b1;
      end
    end
    return result;
  endfunction

  // ==========================================================================
  // Filter state and request counters
  // ==========================================================================

  class reference_model;

    probe_t      grid [SLICES][SETS][HASHES][BUCKETS];
    int unsigned lookup_count [PORTS];
    int unsigned update_count [PORTS];
    bit          reserved_error;

    // Held counters and core_reset_seen change only at a snapshot or a core
    // reset. A register reset alone leaves both as they are.
    int unsigned held_lookup [PORTS];
    int unsigned held_update [PORTS];
    bit          core_reset_seen;

    function new();
      core_reset();
    endfunction

    // A core reset sweeps every bank and clears the counters and the error
    function void core_reset();
      foreach (grid[s, set, h, k]) begin
        grid[s][set][h][k] = '0;
      end
      foreach (lookup_count[p]) begin
        lookup_count[p] = 0;
        update_count[p] = 0;
      end
      reserved_error  = 1'b0;
      core_reset_seen = 1'b1;
    endfunction

    function void snapshot();
      held_lookup     = lookup_count;
      held_update     = update_count;
      core_reset_seen = 1'b0;
    endfunction

    function probe_t probe(address_t address);
      int     s   = address_slice(address);
      int     set = address_set(address);
      probe_t result = '1;
      for (int h = 0; h < HASHES; h++) begin
        result &= grid[s][set][h][bucket_index(h, address)];
      end
      return result;
    endfunction

    // Probe of a lookup if the column of core in the line's set held occupancy
    function probe_t probe_with_column(address_t address, int core, occupancy_t occupancy);
      int     s      = address_slice(address);
      int     set    = address_set(address);
      probe_t result = '1;
      for (int h = 0; h < HASHES; h++) begin
        bucket_t index  = bucket_index(h, address);
        probe_t  bucket = grid[s][set][h][index];
        bucket[core] = occupancy[BUCKETS*h + index];
        result &= bucket;
      end
      return result;
    endfunction

    // Bit core of every bucket, bank h at bits [16h+15:16h]
    function occupancy_t column(int slice, int set, int core);
      occupancy_t result;
      for (int h = 0; h < HASHES; h++) begin
        for (int k = 0; k < BUCKETS; k++) begin
          result[BUCKETS*h + k] = grid[slice][set][h][k][core];
        end
      end
      return result;
    endfunction

    // Applies one accepted request and returns the probe a lookup must see
    function probe_t apply(int port, request_t request);
      address_t   address   = request_address(request);
      int         core      = request_core(request);
      occupancy_t occupancy = request_occupancy(request);
      int         s         = address_slice(address);
      int         set       = address_set(address);

      case (request_op(request))
        OP_LOOKUP: begin
          lookup_count[port]++;
          return probe(address);
        end

        OP_ALLOCATE: begin
          update_count[port]++;
          for (int h = 0; h < HASHES; h++) begin
            grid[s][set][h][bucket_index(h, address)][core] = 1'b1;
          end
        end

        OP_EVICT: begin
          update_count[port]++;
          for (int h = 0; h < HASHES; h++) begin
            for (int k = 0; k < BUCKETS; k++) begin
              grid[s][set][h][k][core] = occupancy[BUCKETS*h + k];
            end
          end
        end

        default: begin
          reserved_error = 1'b1;
        end
      endcase
      return '0;
    endfunction

  endclass

endpackage
