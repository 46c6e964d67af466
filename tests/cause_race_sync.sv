// Two-flop synchronizer with capture jitter, for the cause race only
//
// Takes the place of rtl/common/hdr_sync.sv in tests/run_cause_race.sh. In hardware a change
// that reaches the first flop close to a clock edge can be caught at that edge or at the next
// one, because the first flop may go metastable and because clock insertion and wire delays
// move the change against the edge by some tens of picoseconds. A change that the simulation
// puts within the aperture (+sync_aperture_ps) before an edge is therefore caught one edge
// late at random, and one within the aperture after an edge is caught at that edge, one edge
// early, at random. A change is never lost or shown twice.

module hdr_sync #(
  parameter int RESET_VALUE = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic   stage1;
  logic   stage2;

  // Launch number of the value in each flop, for a bench that follows requests
  int     source_tag = 0;
  int     stage1_tag = 0;
  int     stage2_tag = 0;

  // Changes caught early, as the RTL and late, read by the bench
  int     early_changes = 0;
  int     rtl_changes = 0;
  int     late_changes = 0;

  // Aperture around each edge, and the times of the last change and the last edge
  longint aperture = 100;
  longint change_time = 0;
  longint edge_time = 0;

  initial begin
    if ($value$plusargs("sync_aperture_ps=%d", aperture)) begin
      if (aperture < 0) begin
        $fatal(1, "sync_aperture_ps=%0d is negative", aperture);
      end
    end
  end

  always @(posedge d or negedge d) begin
    change_time = $time;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1 <= RESET_VALUE[0];
      stage2 <= RESET_VALUE[0];
      stage1_tag <= 0;
      stage2_tag <= 0;
    end else begin
      bit near_before;
      bit near_after;
      bit draw;
      near_before = change_time > edge_time && $time - change_time <= aperture;
      near_after = change_time > edge_time && change_time - edge_time <= aperture;
      draw = 1'($urandom_range(1, 0));

      // Catch a change late: the first flop keeps its old value for one more edge
      if (d != stage1 && near_before && !near_after && draw) begin
        stage2 <= stage1;
        stage2_tag <= stage1_tag;
        late_changes <= late_changes + 1;

      // Catch a change early: it reached the first flop at the last edge, so it moves on now
      end else if (d != stage1 && stage1 == stage2 && near_after && !near_before && draw) begin
        stage1 <= d;
        stage2 <= d;
        stage1_tag <= source_tag;
        stage2_tag <= source_tag;
        early_changes <= early_changes + 1;

      // Catch it as the RTL does
      end else begin
        stage1 <= d;
        stage2 <= stage1;
        stage1_tag <= source_tag;
        stage2_tag <= stage1_tag;
        if (d != stage1) begin
          rtl_changes <= rtl_changes + 1;
        end
      end
    end
    edge_time <= $time;
  end

  assign q = stage2;

endmodule
