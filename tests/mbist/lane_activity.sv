// Switching activity of lane 0 from the rise of mbist_en to the end of the run, for power.
module lane_activity;

  string path;

  initial begin
    if ($value$plusargs("activity=%s", path)) begin
      @(posedge glm_mbist_tb.mbist_en);
      $dumpfile(path);
      $dumpvars;
    end
  end

endmodule

bind glm_mbist_tb lane_activity u_lane_activity ();
