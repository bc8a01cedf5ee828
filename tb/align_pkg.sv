// Receive alignment map checks

package align_pkg;

  // Find the longest run of a map, the first of equal length
  function automatic void longest_run(input logic [31:0] map, output int first, output int length, output int runs);
    int start;
    first = -1;
    length = 0;
    runs = 0;
    start = -1;
    for (int k = 0; k <= 32; k++) begin
      if (k < 32 && map[k]) begin
        if (start < 0) start = k;
      end else if (start >= 0) begin
        runs++;
        if (k - start > length) begin
          length = k - start;
          first = start;
        end
        start = -1;
      end
    end
  endfunction

endpackage
