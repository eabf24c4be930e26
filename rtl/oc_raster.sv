module oc_raster
  import oc_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic [1:0]      format,
  input  logic [8:0]      line_offset,
  input  logic            frame_pulse,

  input  logic [2:0]      completed,
  input  line_t [2:0]     slot_line,
  output logic [2:0]      released,

  output logic            rd_en,
  output logic            rd_pair,
  output logic [1:0]      rd_slot,
  output logic [8:0]      rd_row,
  input  logic [59:0]     rd_data,

  output logic [19:0]     vid_data,
  output logic            running,
  output logic            ev_pulse_early,
  output logic            ev_pulse_late,
  output logic            ev_pulse_missing,
  output logic            ev_line_blank,
  output logic            ev_line_discarded
);

  function automatic logic [2:0] johnson_step(logic [2:0] count);
    return {count[1:0], !count[2]};
  endfunction

  function automatic logic [2:0] johnson_value(logic [2:0] count);
    case (count)
      3'b001:  return 3'd1;
      3'b011:  return 3'd2;
      3'b111:  return 3'd3;
      3'b110:  return 3'd4;
      3'b100:  return 3'd5;
      default: return 3'd0;
    endcase
  endfunction

  // FORMAT and LINE_OFFSET change only while the video side is in reset, so
  // local copies end the crossing at a register and the decode below starts
  // from the pixel clock.
  logic [1:0] format_q;
  logic [8:0] line_offset_q;

  always_ff @(posedge clk) begin
    format_q <= format;
    line_offset_q <= line_offset;
  end

  // format constants
  logic        narrow;
  logic        interlaced;
  logic [11:0] last_sample;
  logic [10:0] last_line;
  logic [11:0] active_start;
  logic [9:0]  last_word;
  logic [11:0] frame_rows;
  logic [11:0] half_rows;
  logic [10:0] half_line;
  logic [11:0] half_sample;

  assign narrow = (format_q == FORMAT_720P);
  assign interlaced = (format_q == FORMAT_1080I) || (format_q == 2'd3);
  assign last_sample = narrow ? 12'd1649 : 12'd2199;
  assign last_line = narrow ? 11'd750 : 11'd1125;
  assign active_start = narrow ? 12'd370 : 12'd280;
  assign last_word = narrow ? 10'd426 : 10'd639;
  assign frame_rows = narrow ? 12'd720 : 12'd1080;
  assign half_rows = narrow ? 12'd360 : 12'd540;

  // the sample before the middle of the frame, where a pulse starts to count as early
  assign half_line = narrow ? 11'd375 : 11'd563;
  assign half_sample = narrow ? 12'd1649 : 12'd1099;

  logic [8:0]  offset_used;
  logic [11:0] decide_sample;

  assign offset_used = (line_offset_q < 9'd16) ? 9'd16 : (line_offset_q > 9'd270) ? 9'd270 : line_offset_q;
  assign decide_sample = active_start - 12'(offset_used);

  // frame pulse
  logic pulse_sync;
  logic pulse_prev;
  logic pulse_rise;
  logic frame_start;

  oc_sync u_pulse_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (frame_pulse),
    .q     (pulse_sync)
  );

  // two registers after the edge detect give the six-clock latency to the EAV of line 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_prev <= 1'b0;
      pulse_rise <= 1'b0;
      frame_start <= 1'b0;
    end else begin
      pulse_prev <= pulse_sync;
      pulse_rise <= pulse_sync && !pulse_prev;
      frame_start <= pulse_rise;
    end
  end

  // sample and line counters
  logic [11:0] sample;
  logic [10:0] line;
  logic        line_end;
  logic        frame_end;

  assign line_end = (sample == last_sample);
  assign frame_end = line_end && (line == last_line);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      sample <= 12'd0;
      line <= 11'd1;
    end else if (frame_start) begin
      running <= 1'b1;
      sample <= 12'd0;
      line <= 11'd1;
    end else if (running) begin
      sample <= line_end ? 12'd0 : sample + 12'd1;
      if (line_end) begin
        line <= frame_end ? 11'd1 : line + 11'd1;
      end
    end
  end

  // field and vertical blanking of the current line
  logic field;
  logic vblank;

  always_comb begin
    if (narrow) begin
      field = 1'b0;
      vblank = (line <= 11'd25) || (line >= 11'd746);
    end else if (interlaced) begin
      field = (line >= 11'd563);
      vblank = (line <= 11'd20) || (line >= 11'd561 && line <= 11'd583) || (line >= 11'd1124);
    end else begin
      field = 1'b0;
      vblank = (line <= 11'd41) || (line >= 11'd1122);
    end
  end

  // pulse judgement
  logic on_time;
  logic late_half;
  logic window_end;
  logic aligned;

  assign on_time = (line == last_line && sample >= last_sample - 12'd2) || (line == 11'd1 && sample <= 12'd1);
  assign late_half = (line > half_line) || (line == half_line && sample >= half_sample);
  assign window_end = (line == 11'd1 && sample == 12'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      ev_pulse_early <= 1'b0;
      ev_pulse_late <= 1'b0;
      ev_pulse_missing <= 1'b0;
    end else begin
      if (running && window_end && !aligned) begin
        ev_pulse_missing <= !ev_pulse_missing;
      end
      if (running && frame_start && !on_time) begin
        if (late_half) begin
          ev_pulse_early <= !ev_pulse_early;
        end else begin
          ev_pulse_late <= !ev_pulse_late;
        end
      end
      if (frame_start) begin
        aligned <= 1'b1;
      end else if (window_end) begin
        aligned <= 1'b0;
      end
    end
  end

  // row index of the current line
  logic [11:0] row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row <= 12'd0;
    end else if (frame_start || (running && frame_end)) begin
      row <= 12'd0;
    end else if (running && line_end && !vblank) begin
      row <= row + 12'd1;
    end
  end

  // completed rows waiting in the line buffer
  logic [2:0] completed_sync;
  logic [2:0] waiting;
  logic [1:0] oldest;

  oc_sync #(
    .WIDTH (3)
  ) u_completed_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (completed),
    .q     (completed_sync)
  );

  always_comb begin
    logic [2:0] done;
    logic [2:0] gone;

    done = johnson_value(completed_sync);
    gone = johnson_value(released);
    waiting = (done >= gone) ? done - gone : done + 3'd6 - gone;
    oldest = (gone >= 3'd3) ? 2'(gone - 3'd3) : 2'(gone);
  end

  // line decision: discard rows behind the line, then show the oldest row or blank
  logic        deciding;
  logic        judging;
  line_t       tag;
  logic [11:0] distance;
  logic        check;
  logic        decide_late;
  logic        show;
  logic [1:0]  show_slot;
  logic        show_flip;
  logic        release_shown;
  logic        discard;

  assign check = (deciding && !judging) || (running && !vblank && sample == decide_sample);
  assign decide_late = (sample == active_start - 12'd3);

  always_comb begin
    logic [11:0] behind;

    behind = row - 12'(tag);
    distance = behind[11] ? behind + frame_rows : behind;
  end

  assign release_shown = show && sample == 12'd4;
  assign discard = judging && !decide_late && distance != 12'd0 && distance <= half_rows;

  always_ff @(posedge clk) begin
    if (check && waiting != 3'd0) begin
      tag <= slot_line[oldest];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deciding <= 1'b0;
      judging <= 1'b0;
      show <= 1'b0;
      show_slot <= 2'd0;
      show_flip <= 1'b0;
      released <= 3'd0;
      ev_line_blank <= 1'b0;
      ev_line_discarded <= 1'b0;
    end else begin
      if (release_shown) begin
        show <= 1'b0;
      end
      if (release_shown || discard) begin
        released <= johnson_step(released);
      end
      if (discard) begin
        ev_line_discarded <= !ev_line_discarded;
      end

      if (frame_start) begin
        deciding <= 1'b0;
        judging <= 1'b0;
      end else if ((check || judging) && decide_late) begin
        deciding <= 1'b0;
        judging <= 1'b0;
        ev_line_blank <= !ev_line_blank;
      end else if (judging) begin
        judging <= 1'b0;
        if (distance == 12'd0) begin
          deciding <= 1'b0;
          show <= 1'b1;
          show_slot <= oldest;
          show_flip <= narrow && tag[0];
        end else if (!discard) begin
          deciding <= 1'b0;
          ev_line_blank <= !ev_line_blank;
        end
      end else if (check) begin
        if (waiting == 3'd0) begin
          deciding <= 1'b0;
          ev_line_blank <= !ev_line_blank;
        end else begin
          deciding <= 1'b1;
          judging <= 1'b1;
        end
      end
    end
  end

  // checked at the falling edge, after the first rising edge has applied a
  // reset that is low from time zero in simulation
  always_ff @(negedge clk) begin
    if (rst_n) begin
      assert (waiting <= 3'd3);
    end
  end

  // line buffer reads, a word every third sample; the first leaves two samples ahead
  // of the active start to cover the pin register, the macro and the capture
  logic       reading;
  logic [1:0] read_phase;
  logic [9:0] read_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_phase <= 2'd0;
      read_word <= 10'd0;
    end else if (frame_start) begin
      reading <= 1'b0;
    end else if (show && sample == active_start - 12'd3) begin
      reading <= 1'b1;
      read_phase <= 2'd0;
      read_word <= 10'd0;
    end else if (reading) begin
      read_phase <= (read_phase == 2'd2) ? 2'd0 : read_phase + 2'd1;
      if (read_phase == 2'd0) begin
        read_word <= read_word + 10'd1;
        if (read_word == last_word) begin
          reading <= 1'b0;
        end
      end
    end
  end

  assign rd_en = reading && read_phase == 2'd0;
  assign rd_pair = read_word[0] ^ show_flip;
  assign rd_slot = show_slot;
  assign rd_row = read_word[9:1];

  // output stage 1: what the sample carries
  typedef enum logic [2:0] {
    KIND_BLANK,
    KIND_ONES,
    KIND_ZERO,
    KIND_CODE,
    KIND_PIXEL
  } kind_t;

  kind_t      kind;
  logic [9:0] code;
  logic [1:0] position;
  logic [1:0] next_position;
  logic       code_h;

  assign next_position = (sample == active_start || position == 2'd2) ? 2'd0 : position + 2'd1;
  assign code_h = (sample == 12'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kind <= KIND_BLANK;
      code <= 10'd0;
      position <= 2'd0;
    end else begin
      position <= next_position;
      code <= {1'b1, field, vblank, code_h, vblank ^ code_h, field ^ code_h, field ^ vblank, field ^ vblank ^ code_h, 2'b00};
      if (!running) begin
        kind <= KIND_BLANK;
      end else if (sample == 12'd0 || sample == active_start - 12'd4) begin
        kind <= KIND_ONES;
      end else if (sample == 12'd3 || sample == active_start - 12'd1) begin
        kind <= KIND_CODE;
      end else if (sample <= 12'd2 || (sample >= active_start - 12'd3 && sample < active_start)) begin
        kind <= KIND_ZERO;
      end else if (sample >= active_start && show) begin
        kind <= KIND_PIXEL;
      end else begin
        kind <= KIND_BLANK;
      end
    end
  end

  // output stage 2: the video registers before the pads
  logic [59:0] word;

  always_ff @(posedge clk) begin
    word <= rd_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vid_data <= 20'd0;
    end else begin
      case (kind)
        KIND_ONES:  vid_data <= {10'h3ff, 10'h3ff};
        KIND_ZERO:  vid_data <= 20'd0;
        KIND_CODE:  vid_data <= {code, code};
        KIND_PIXEL: vid_data <= word[20*position +: 20];
        default:    vid_data <= {10'h040, 10'h200};
      endcase
    end
  end

endmodule
