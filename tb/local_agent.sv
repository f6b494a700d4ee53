// Requesting side of the caching agent

class local_agent;

  // Requests to offer, in order
  bit [91:0] offers[$];
  bit        tag_busy[256];
  int        next_tag;

  // Random requests
  int        request_percent;
  int        ring_mask;
  int        reuse_percent;
  bit [45:0] recent_addr[$];

  // Rings in turn, with the partial tags of each ring in sequence
  bit        rotate_rings;
  int        rotation;

  // Drive for the next cycle
  bit        valid_now;
  bit [91:0] data_now;

  // Completion side
  int        completion_ready_percent;
  longint    hold_from;
  longint    hold_to;
  bit        completion_ready_now;

  int        accepted_count;

  function new();
    request_percent = 0;
    ring_mask = 4'hf;
    reuse_percent = 0;
    rotate_rings = 0;
    rotation = 0;
    completion_ready_percent = 100;
    hold_from = -1;
    hold_to = -1;
    next_tag = 0;
    accepted_count = 0;
    reset();
  endfunction

  function void reset();
    offers.delete();
    for (int i = 0; i < 256; i++)
      tag_busy[i] = 0;
    valid_now = 0;
    data_now = 0;
  endfunction

  function int free_tag();
    for (int i = 0; i < 256; i++) begin
      int tag;
      tag = (next_tag + i) % 256;
      if (!tag_busy[tag]) begin
        next_tag = (tag + 1) % 256;
        return tag;
      end
    end
    return -1;
  endfunction

  // Queue one request and take its tag
  function bit [91:0] offer(bit [45:0] addr, bit [1:0] prio, int tag = -1);
    bit [91:0] data;
    if (tag < 0)
      tag = free_tag();
    if (tag < 0)
      return 0;
    tag_busy[tag] = 1;
    data = {8'(tag), 30'($urandom()), prio, 6'($urandom()), addr};
    offers.push_back(data);
    return data;
  endfunction

  function bit [45:0] random_address(int ring);
    bit [45:0] addr;
    addr = {$urandom(), $urandom()};
    if (recent_addr.size() > 0 && $urandom_range(0, 99) < reuse_percent)
      addr[13:2] = recent_addr[$urandom_range(0, recent_addr.size() - 1)][13:2];
    return rsb_format::steer(addr, ring);
  endfunction

  function int random_ring();
    int ring;
    for (int i = 0; i < 16; i++) begin
      ring = $urandom_range(0, 3);
      if (ring_mask[ring])
        return ring;
    end
    return -1;
  endfunction

  // Decide what to drive in cycle c
  function void next(longint c);
    if (!valid_now && offers.size() == 0 && $urandom_range(0, 99) < request_percent) begin
      int ring;
      ring = rotate_rings ? rotation % 4 : random_ring();
      if (ring >= 0) begin
        bit [45:0] addr;
        addr = random_address(ring);
        if (rotate_rings) begin
          addr[13:2] = 12'(rotation / 4);
          addr = rsb_format::steer(addr, ring);
        end
        if (offer(addr, 2'($urandom())) != 0) begin
          recent_addr.push_back(addr);
          if (recent_addr.size() > 8)
            void'(recent_addr.pop_front());
          if (rotate_rings)
            rotation++;
        end
      end
    end
    if (!valid_now && offers.size() > 0) begin
      valid_now = 1;
      data_now = offers.pop_front();
    end
    if (!valid_now)
      data_now = {$urandom(), $urandom(), $urandom()};
    completion_ready_now = $urandom_range(0, 99) < completion_ready_percent;
    if (c >= hold_from && c <= hold_to)
      completion_ready_now = 0;
  endfunction

  function void request_taken();
    valid_now = 0;
    accepted_count++;
  endfunction

  function void completed(int tag);
    tag_busy[tag] = 0;
  endfunction

endclass
