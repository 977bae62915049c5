// Self-test of the sequential reference with hand-worked completions
`timescale 1ns / 1ps

module tb_reference;

  tm_reference reference ();
  tm_reference #(.POSTED_CAPACITY(4), .UNEXPECTED_CAPACITY(3)) limited ();

  integer passed = 0;
  integer failed = 0;
  reg ok;

  function [127:0] header(input [15:0] context_id, input [23:0] source, input [31:0] tag,
                          input [23:0] sequence_number);
    header = {context_id, source, tag, sequence_number, 32'h0000_0000};
  endfunction

  function [127:0] post(input [15:0] context_id, input [23:0] source, input [31:0] tag,
                        input [23:0] handle, input any_source, input any_tag);
    post = {context_id, source, tag, handle, any_source, any_tag, 30'd0};
  endfunction

  function [127:0] cancel(input [15:0] context_id, input [23:0] handle);
    cancel = {context_id, 56'd0, handle, 32'd0};
  endfunction

  function [127:0] resume(input [1:0] engine);
    resume = {126'd0, engine};
  endfunction

  function [63:0] word(input [3:0] kind, input [1:0] engine, input [1:0] status,
                       input [23:0] handle, input [23:0] sequence_number);
    word = {kind, engine, status, handle, sequence_number, 8'h00};
  endfunction

  task check(input condition, input [8*64-1:0] label);
    begin
      if (condition) passed = passed + 1;
      else begin
        failed = failed + 1;
        $display("FAIL %0s", label);
      end
    end
  endtask

  task take_main(input [63:0] completion, input want, input [8*64-1:0] label);
    begin
      reference.take(completion, ok);
      check(ok === want, label);
    end
  endtask

  task take_small(input [63:0] completion, input want, input [8*64-1:0] label);
    begin
      limited.take(completion, ok);
      check(ok === want, label);
    end
  endtask

  task nothing_left(input [8*64-1:0] label);
    integer engine;
    integer total;
    begin
      total = 0;
      for (engine = 0; engine < 4; engine = engine + 1)
        total = total + reference.outstanding(engine) + limited.outstanding(engine);
      check(total == 0, label);
      if (total != 0)
        for (engine = 0; engine < 4; engine = engine + 1) begin
          reference.show_outstanding(engine, 8);
          limited.show_outstanding(engine, 8);
        end
    end
  endtask

  initial begin
    #1;

    // engine select, worked by hand
    check(reference.engine_of(16'h0001) == 2'd1, "engine of 0001");
    check(reference.engine_of(16'h0002) == 2'd2, "engine of 0002");
    check(reference.engine_of(16'h0007) == 2'd2, "engine of 0007");
    check(reference.engine_of(16'hC000) == 2'd3, "engine of C000");
    check(reference.engine_of(16'h8421) == 2'd0, "engine of 8421");
    check(reference.engine_of(16'hFFFF) == 2'd0, "engine of FFFF");
    check(reference.engine_of(16'h1234) == 2'd1, "engine of 1234");

    // match on arrival, literal completion word
    reference.apply(2, post(16'h0001, 24'h000005, 32'h0000_0007, 24'h000010, 0, 0));
    reference.apply(1, header(16'h0001, 24'h000005, 32'h0000_0007, 24'h000100));
    check(reference.outstanding(1) == 1, "one completion after a match");
    take_main(64'h1400_0010_0001_0000, 1, "type 1 on engine 1");
    nothing_left("match on arrival fully taken");

    // first posted match wins over a later exact one
    reference.apply(2, post(16'h0001, 24'h000003, 32'h0000_0000, 24'h000020, 0, 1));
    reference.apply(2, post(16'h0001, 24'h000003, 32'h0000_0009, 24'h000021, 0, 0));
    reference.apply(1, header(16'h0001, 24'h000003, 32'h0000_0009, 24'h000101));
    reference.apply(1, header(16'h0001, 24'h000003, 32'h0000_0009, 24'h000102));
    take_main(word(2, 1, 0, 24'h000021, 24'h000102), 0, "match by an unrelated type rejected");
    take_main(word(1, 1, 0, 24'h000021, 24'h000102), 1, "second header takes the exact post");
    take_main(word(1, 1, 0, 24'h000020, 24'h000101), 1, "first header takes the any-tag post");
    nothing_left("wildcard order fully taken");

    // any-source, the context is never a wildcard
    reference.apply(2, post(16'h0001, 24'h000000, 32'h0000_0004, 24'h000022, 1, 0));
    reference.apply(1, header(16'h0005, 24'h000009, 32'h0000_0004, 24'h000103));
    reference.apply(1, header(16'h0001, 24'h000009, 32'h0000_0005, 24'h000104));
    reference.apply(1, header(16'h0001, 24'h000009, 32'h0000_0004, 24'h000105));
    take_main(word(1, 1, 0, 24'h000022, 24'h000105), 1, "any-source post taken by its tag");
    nothing_left("other context and tag stay unexpected");

    // unexpected headers are taken oldest first by a post
    reference.apply(2, post(16'h0001, 24'h000000, 32'h0000_0005, 24'h000023, 1, 0));
    take_main(word(2, 1, 0, 24'h000023, 24'h000104), 1, "post takes the stored header");
    reference.apply(2, post(16'h0005, 24'h000000, 32'h0000_0000, 24'h000024, 1, 1));
    take_main(word(2, 0, 0, 24'h000024, 24'h000103), 1, "engine 0 post takes its header");
    reference.apply(1, header(16'h0001, 24'h000004, 32'h0000_0001, 24'h000200));
    reference.apply(1, header(16'h0001, 24'h000004, 32'h0000_0001, 24'h000201));
    reference.apply(2, post(16'h0001, 24'h000004, 32'h0000_0001, 24'h000030, 0, 0));
    reference.apply(2, post(16'h0001, 24'h000004, 32'h0000_0001, 24'h000031, 0, 0));
    take_main(word(2, 1, 0, 24'h000031, 24'h000201), 1, "second post takes the newer header");
    take_main(word(2, 1, 0, 24'h000030, 24'h000200), 1, "first post takes the older header");
    take_main(word(2, 1, 0, 24'h000030, 24'h000200), 0, "a completion is taken once");
    check(reference.stored_headers(1) == 0 && reference.posted_entries(1) == 0, "engine 1 lists empty");

    // cancels, same handle in another context of the same engine
    reference.apply(2, post(16'h0001, 24'h000001, 32'h0000_0001, 24'h000040, 0, 0));
    reference.apply(2, post(16'h1234, 24'h000001, 32'h0000_0001, 24'h000040, 0, 0));
    reference.apply(3, cancel(16'h1234, 24'h000040));
    reference.apply(3, cancel(16'h1234, 24'h000040));
    reference.apply(1, header(16'h0001, 24'h000001, 32'h0000_0001, 24'h000300));
    take_main(word(4, 1, 0, 24'h000040, 24'h000000), 1, "second cancel misses");
    take_main(word(3, 1, 0, 24'h000040, 24'h000000), 1, "first cancel removes its receive");
    take_main(word(1, 1, 0, 24'h000040, 24'h000300), 1, "receive of the other context kept");
    nothing_left("cancels fully taken");

    // posted list full, post reject persists until resume (engine 2)
    limited.apply(2, post(16'h0002, 24'h000001, 32'h0000_0001, 24'h000001, 0, 0));
    limited.apply(2, post(16'h0002, 24'h000001, 32'h0000_0002, 24'h000002, 0, 0));
    limited.apply(2, post(16'h0002, 24'h000001, 32'h0000_0003, 24'h000003, 0, 0));
    limited.apply(2, post(16'h0002, 24'h000001, 32'h0000_0004, 24'h000004, 0, 0));
    limited.apply(2, post(16'h0002, 24'h000001, 32'h0000_0009, 24'h0000A1, 0, 0));
    check(limited.post_reject_flag(2) == 1'b1, "post reject set on the fifth post");
    limited.apply(1, header(16'h0002, 24'h000001, 32'h0000_0001, 24'h000400));
    limited.apply(2, post(16'h0002, 24'h000001, 32'h0000_0009, 24'h0000A2, 0, 0));
    limited.apply(1, header(16'h0002, 24'h000001, 32'h0000_0009, 24'h000401));
    limited.apply(3, cancel(16'h0002, 24'h000003));
    limited.apply(1, header(16'h0007, 24'h000000, 32'h0000_0000, 24'h000402));
    take_small(word(1, 2, 0, 24'h000001, 24'h000400), 1, "header frees the first receive");
    take_small(word(3, 2, 0, 24'h000003, 24'h000000), 1, "cancel served in post reject");
    take_small(word(5, 2, 0, 24'h0000A2, 24'h000000), 0, "rejects come in event order");
    take_small(word(5, 2, 0, 24'h0000A1, 24'h000000), 1, "first post rejected");
    take_small(word(5, 2, 0, 24'h0000A2, 24'h000000), 1, "second post rejected by the flag");
    limited.apply(4, resume(2));
    check(limited.post_reject_flag(2) == 1'b0, "resume clears post reject");
    take_small(word(8, 2, 0, 24'h000000, 24'h000000), 1, "resume done");
    limited.apply(2, post(16'h0002, 24'h000001, 32'h0000_0009, 24'h0000A1, 0, 0));
    limited.apply(2, post(16'h0002, 24'h000001, 32'h0000_0009, 24'h0000A2, 0, 0));
    take_small(word(2, 2, 0, 24'h0000A1, 24'h000401), 1, "resent post takes the stored header");
    check(limited.posted_entries(2) == 3, "three receives posted after the resend");
    nothing_left("post reject case fully taken");

    // unexpected list full, overflow persists until resume (engine 3)
    limited.apply(2, post(16'hC000, 24'h000007, 32'h0000_0007, 24'h000050, 0, 0));
    limited.apply(1, header(16'hC000, 24'h000001, 32'h0000_0001, 24'h000500));
    limited.apply(1, header(16'hC000, 24'h000001, 32'h0000_0002, 24'h000501));
    limited.apply(1, header(16'hC000, 24'h000001, 32'h0000_0003, 24'h000502));
    limited.apply(1, header(16'hC000, 24'h000001, 32'h0000_0004, 24'h000503));
    check(limited.overflow_flag(3) == 1'b1, "overflow set on the fourth header");
    limited.apply(1, header(16'hC000, 24'h000007, 32'h0000_0007, 24'h000504));
    limited.apply(2, post(16'hC000, 24'h000001, 32'h0000_0002, 24'h000051, 0, 0));
    limited.apply(1, header(16'hC000, 24'h000001, 32'h0000_0005, 24'h000505));
    limited.apply(3, cancel(16'hC000, 24'h000050));
    take_small(word(6, 3, 0, 24'h000000, 24'h000504), 0, "overflows come in event order");
    take_small(word(6, 3, 0, 24'h000000, 24'h000503), 1, "fourth header overflows");
    take_small(word(6, 3, 0, 24'h000000, 24'h000504), 1, "matching header overflows too");
    take_small(word(2, 3, 0, 24'h000051, 24'h000501), 1, "posts go on in overflow");
    take_small(word(6, 3, 0, 24'h000000, 24'h000505), 1, "overflow persists after space frees");
    take_small(word(3, 3, 0, 24'h000050, 24'h000000), 1, "cancel served in overflow");
    limited.apply(4, resume(3));
    limited.apply(1, header(16'hC000, 24'h000001, 32'h0000_0004, 24'h000503));
    take_small(word(8, 3, 0, 24'h000000, 24'h000000), 1, "resume done on engine 3");
    take_small(word(8, 2, 0, 24'h000000, 24'h000000), 0, "resume done names its engine");
    check(limited.stored_headers(3) == 3 && limited.overflow_flag(3) == 1'b0, "resent header stored");
    nothing_left("overflow case fully taken");

    // ECC outcomes on engine 0
    reference.apply(2, post(16'h8421, 24'h000002, 32'h0000_0002, 24'h000060, 0, 0));
    reference.apply(2, post(16'h8421, 24'h000002, 32'h0000_0002, 24'h000061, 0, 0));
    reference.apply(2, post(16'h8421, 24'h000002, 32'h0000_0002, 24'h000062, 0, 0));
    reference.expect_lost(0, 24'h000060);
    reference.expect_corrected(0, 24'h000061);
    reference.apply(1, header(16'h8421, 24'h000002, 32'h0000_0002, 24'h000600));
    reference.apply(3, cancel(16'h8421, 24'h000060));
    take_main(word(1, 0, 0, 24'h000061, 24'h000600), 0, "corrected entry needs status 1");
    take_main(word(1, 0, 1, 24'h000061, 24'h000600), 1, "corrected entry consumed with status 1");
    take_main(word(7, 0, 2, 24'h000060, 24'h000000), 1, "lost entry reported once");
    take_main(word(4, 0, 0, 24'h000060, 24'h000000), 1, "lost entry is no longer posted");
    reference.apply(3, cancel(16'h8421, 24'h000062));
    take_main(word(3, 0, 0, 24'h000062, 24'h000000), 1, "clean entry cancelled");
    nothing_left("ECC case fully taken");

    // a stored header with a corrected error, and a clean one behind it
    reference.apply(1, header(16'h8421, 24'h000003, 32'h0000_0003, 24'h000610));
    reference.apply(1, header(16'h8421, 24'h000003, 32'h0000_0003, 24'h000611));
    reference.mark_header_corrected(0, 24'h000610);
    reference.apply(2, post(16'h8421, 24'h000003, 32'h0000_0003, 24'h000063, 0, 0));
    reference.apply(2, post(16'h8421, 24'h000003, 32'h0000_0003, 24'h000064, 0, 0));
    take_main(word(2, 0, 0, 24'h000063, 24'h000610), 0, "corrected header needs status 1");
    take_main(word(2, 0, 1, 24'h000063, 24'h000610), 1, "corrected header taken with status 1");
    take_main(word(2, 0, 1, 24'h000064, 24'h000611), 0, "clean header behind it needs status 0");
    take_main(word(2, 0, 0, 24'h000064, 24'h000611), 1, "clean header taken with status 0");
    nothing_left("corrected header case fully taken");

    // a stored header lost, and a clean one of its key behind it
    reference.apply(1, header(16'h8421, 24'h000004, 32'h0000_0004, 24'h000620));
    reference.apply(1, header(16'h8421, 24'h000004, 32'h0000_0004, 24'h000621));
    reference.expect_header_lost(0, 24'h000620);
    check(reference.stored_headers(0) == 1, "lost header leaves the unexpected list");
    reference.apply(2, post(16'h8421, 24'h000004, 32'h0000_0004, 24'h000065, 0, 0));
    take_main(word(2, 0, 0, 24'h000065, 24'h000620), 0, "lost header cannot be taken");
    take_main(word(7, 0, 2, 24'h000620, 24'h000000), 0, "lost header names its sequence, not a handle");
    take_main(word(7, 0, 2, 24'h000000, 24'h000620), 1, "lost header reported once");
    take_main(word(7, 0, 2, 24'h000000, 24'h000620), 0, "lost header not reported twice");
    take_main(word(2, 0, 0, 24'h000065, 24'h000621), 1, "post takes the header behind it");
    nothing_left("lost header case fully taken");

    // out of order among ordinary completions, wrong engine refused
    reference.apply(2, post(16'hFFFF, 24'h000001, 32'h0000_0001, 24'h000070, 0, 0));
    reference.apply(2, post(16'hFFFF, 24'h000001, 32'h0000_0002, 24'h000071, 0, 0));
    reference.apply(1, header(16'hFFFF, 24'h000001, 32'h0000_0001, 24'h000700));
    reference.apply(1, header(16'hFFFF, 24'h000001, 32'h0000_0002, 24'h000701));
    take_main(word(1, 1, 0, 24'h000071, 24'h000701), 0, "wrong engine refused");
    take_main(word(1, 0, 0, 24'h000071, 24'h000701), 1, "later match taken first");
    take_main(64'h1000_0070_0007_0001, 0, "spare bits must be zero");
    take_main(64'h1000_0070_0007_0000, 1, "earlier match taken second");
    nothing_left("everything taken at the end");
    check(reference.errors == 0 && limited.errors == 0, "reference raised no internal error");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
