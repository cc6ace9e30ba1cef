// Unknown output report

// report each output the first time it is unknown
int unknown_count = 0;
bit checking = 1'b0;
bit seen [string];
int samples = 0;

function automatic void check(string name, logic [511:0] value, int width);
  logic [511:0] mask;
  mask = (width == 512) ? '1 : ((512'd1 << width) - 1);
  if ($isunknown(value & mask) && !seen.exists(name)) begin
    seen[name] = 1'b1;
    unknown_count++;
    $display("x after reset: %s is unknown (%0h) at %0t ps", name, value & mask, $time);
  end
endfunction
