`timescale 1ns/1ps

// ends a run at +stop_ns, so that its activity covers a window that closes before the bench does
module idle_stop;

  initial begin
    realtime stop_ns;

    if ($value$plusargs("stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("idle: activity window closed at %0.1f ns", $realtime);
      $finish;
    end
  end

endmodule
