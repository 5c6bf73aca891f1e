package quire_ref_pkg;

  typedef logic [223:0] ray_t;

  // Rays carry their own serial and node, so a drained ray names its origin.
  // Bits [31:0] serial (never 0), [47:32] node, [223:48] a hash of both.
  function automatic ray_t make_ray(logic [15:0] node, int unsigned serial);
    ray_t ray;
    logic [63:0] state;
    state = {16'h5a17, node, serial} ^ 64'h9e37_79b9_7f4a_7c15;
    ray[31:0] = serial;
    ray[47:32] = node;
    for (int i = 0; i < 11; i++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      ray[48 + 16 * i +: 16] = state[47:32];
    end
    return ray;
  endfunction

  function automatic int unsigned ray_serial(ray_t ray);
    return ray[31:0];
  endfunction

  function automatic logic [15:0] ray_node(ray_t ray);
    return ray[47:32];
  endfunction

  function automatic bit ray_intact(ray_t ray);
    return ray[31:0] != 0 && make_ray(ray[47:32], ray[31:0]) == ray;
  endfunction

  typedef enum byte {RAY_QUEUED, RAY_DRAINED, RAY_LOST} ray_state_t;

  class quire_ref;
    int unsigned lists[int][$];        // node -> serials in append order
    ray_state_t state[int unsigned];   // serial -> state
    int unsigned outstanding;
    longint unsigned appended;
    longint unsigned drained;
    int unsigned errors;
    string last_error;

    function void append(logic [15:0] node, ray_t ray);
      int unsigned serial = ray_serial(ray);
      lists[int'(node)].push_back(serial);
      state[serial] = RAY_QUEUED;
      outstanding++;
      appended++;
    endfunction

    // Returns "" for a ray in order, else the fault seen.
    function string drain(logic [15:0] node, ray_t ray);
      int unsigned serial = ray_serial(ray);
      int key = int'(node);
      int position;
      if (!ray_intact(ray))
        return report($sformatf("node %0d drained ray %h that was never appended (payload corrupt)", node, ray[47:0]));
      if (ray_node(ray) != node)
        return report($sformatf("ray %0d of node %0d drained with node %0d", serial, ray_node(ray), node));
      if (!state.exists(serial))
        return report($sformatf("node %0d drained ray %0d that was never appended", node, serial));
      if (state[serial] == RAY_DRAINED)
        return report($sformatf("node %0d drained ray %0d twice", node, serial));
      if (state[serial] == RAY_LOST)
        return report($sformatf("node %0d drained ray %0d that a core reset discarded", node, serial));
      position = -1;
      foreach (lists[key][i])
        if (lists[key][i] == serial) begin
          position = i;
          break;
        end
      state[serial] = RAY_DRAINED;
      outstanding--;
      drained++;
      if (position < 0)
        return report($sformatf("node %0d drained ray %0d missing from its list", node, serial));
      lists[key].delete(position);
      if (position != 0)
        return report($sformatf("node %0d drained ray %0d out of order: %0d older rays still queued, oldest %0d",
                                node, serial, position, lists[key][0]));
      return "";
    endfunction

    function string report(string message);
      errors++;
      last_error = message;
      return message;
    endfunction

    // Every list and ray on chip is lost at a core reset.
    function void discard_all();
      foreach (lists[node])
        foreach (lists[node][i])
          state[lists[node][i]] = RAY_LOST;
      lists.delete();
      outstanding = 0;
    endfunction

    function int unsigned queued(logic [15:0] node);
      int key = int'(node);
      return lists.exists(key) ? lists[key].size() : 0;
    endfunction

    function int unsigned oldest_serial();
      int unsigned oldest = 32'hffff_ffff;
      foreach (lists[node])
        if (lists[node].size() > 0 && lists[node][0] < oldest)
          oldest = lists[node][0];
      return oldest;
    endfunction

    // One line per list that still holds rays, at most limit lines.
    function string leftovers(int limit);
      string text = "";
      int shown = 0;
      foreach (lists[node])
        if (lists[node].size() > 0 && shown < limit) begin
          text = {text, $sformatf(" node %0d: %0d rays, oldest %0d;", node, lists[node].size(), lists[node][0])};
          shown++;
        end
      return text;
    endfunction
  endclass

endpackage
